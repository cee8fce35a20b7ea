"""Copy of the hand-off views with one view damaged, for views-check-faults"""

import os
import re
import shutil
import sys


def edit(path, pattern, replacement, flags=0, every=False):
    with open(path) as handle:
        text = handle.read()
    damaged, count = re.subn(pattern, replacement, text, count=0 if every else 1, flags=flags)
    if count == 0:
        sys.exit(f"{path}: nothing to damage for {pattern!r}")
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(damaged)


def own_copy(folder, name):
    """Replaces the link to a view by a copy that can be edited."""
    path = os.path.join(folder, name)
    source = os.readlink(path)
    os.remove(path)
    shutil.copyfile(source, path)
    return path


def main():
    fault, views, folder = sys.argv[1:4]
    os.makedirs(folder)
    for name in os.listdir(views):
        if os.path.isfile(os.path.join(views, name)):
            os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(folder, name))

    if fault == "gds_other":
        os.remove(os.path.join(folder, "goshawk_mfb.gds"))
        os.symlink(os.path.abspath(os.path.join(views, "goshawk_mfb.lef")), os.path.join(folder, "goshawk_mfb.gds"))
    elif fault == "lef_size":
        edit(own_copy(folder, "goshawk_mfb.lef"), r"SIZE ([\d.]+) BY", r"SIZE 230.0 BY")
    elif fault == "lef_pin":
        edit(own_copy(folder, "goshawk_mfb.lef"), r"^  PIN cmd_data\[5\]\n.*?^  END cmd_data\[5\]\n", "", re.S | re.M)
    elif fault == "liberty_direction":
        edit(own_copy(folder, "goshawk_mfb_FF.lib"), r'(pin\("res_valid"\) \{\s*direction : )input', r"\1output")
    elif fault == "liberty_hold":
        edit(own_copy(folder, "goshawk_mfb_SS.lib"), r'(pin\("res_data\[3\]"\) \{.*?timing_type : )hold_rising',
             r"\1removal_rising", re.S)
    elif fault == "liberty_corners":
        for name in ("goshawk_mfb_SS.lib", "goshawk_mfb_FF.lib"):
            os.remove(os.path.join(folder, name))
        os.symlink(os.path.abspath(os.path.join(views, "goshawk_mfb_FF.lib")), os.path.join(folder, "goshawk_mfb_SS.lib"))
        os.symlink(os.path.abspath(os.path.join(views, "goshawk_mfb_SS.lib")), os.path.join(folder, "goshawk_mfb_FF.lib"))
    elif fault == "netlist_supply":
        edit(own_copy(folder, "goshawk_mfb.v"), r"(\n\s*)\.(\w+)\(", r"\1.VDD(VDD),\1.\2(")
    elif fault == "lef_pin_order":
        # The first two pins change places, each with its own shapes, which
        # only a comparison with a reference LEF can see.
        edit(own_copy(folder, "goshawk_mfb.lef"), r"^(  PIN (\S+)\n.*?^  END \2\n)(  PIN (\S+)\n.*?^  END \4\n)", r"\3\1",
             re.S | re.M)
    elif fault == "lef_supply_pins":
        path = own_copy(folder, "goshawk_mfb.lef")
        for use in ("POWER", "GROUND"):
            edit(path, rf"^  PIN (\S+)\n    DIRECTION INOUT ;\n    USE {use} ;\n.*?^  END \1\n", "", re.S | re.M, every=True)
    elif fault == "lef_strap_covered":
        path = own_copy(folder, "goshawk_mfb.lef")
        with open(path) as handle:
            strap = re.search(r"^  PIN \S+\n    DIRECTION INOUT ;\n    USE POWER ;\n.*?(RECT .*? ;)", handle.read(),
                              re.S | re.M).group(1)
        edit(path, r"(^  OBS\n(?:.*\n)*?    LAYER M9 ;\n)", rf"\1     {strap}\n", re.M)
    elif fault in ("scan_order", "scan_short"):
        path = own_copy(folder, "goshawk_mfb_scan.tsv")
        with open(path) as handle:
            lines = handle.read().splitlines()
        flops = [i for i, line in enumerate(lines) if line.startswith("flop\t")]
        if fault == "scan_order":
            # Two flops in the middle of the first chain change places.
            chain = lines[flops[0]].split("\t")[1]
            members = [i for i in flops if lines[i].split("\t")[1] == chain]
            first, second = members[len(members) // 2], members[len(members) // 2 + 1]
            head_first, head_second = lines[first].split("\t"), lines[second].split("\t")
            lines[first] = "\t".join(head_first[:3] + head_second[3:])
            lines[second] = "\t".join(head_second[:3] + head_first[3:])
        else:
            # The last chain loses its last flop, with its length, inversions
            # and polarity made to agree.
            chain = lines[flops[-1]].split("\t")[1]
            del lines[flops[-1]]
            for i, line in enumerate(lines):
                fields = line.split("\t")
                if fields[0] == "chain" and fields[1] == chain:
                    fields[6] = str(int(fields[6]) - 1)
                    fields[7] = str(int(fields[7]) - 1)
                    fields[8] = "inverting" if int(fields[7]) % 2 else "non-inverting"
                    lines[i] = "\t".join(fields)
        os.remove(path)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    elif fault == "sdc_budget":
        edit(own_copy(folder, "goshawk_mfb_func.sdc"), r"^set_output_delay .*\[get_ports \{cmd_valid\}\]\n", "", re.M, every=True)
    elif fault == "spef_missing":
        os.remove(os.path.join(folder, "goshawk_mfb.spef"))
    else:
        sys.exit(f"unknown fault {fault}")


if __name__ == "__main__":
    main()
