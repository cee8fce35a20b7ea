diff -ruN a/model/goshawk_model.py b/model/goshawk_model.py
--- a/model/goshawk_model.py
+++ b/model/goshawk_model.py
@@ -70,7 +70,7 @@
 
 RESET_TAPS = [0x10000, 0, 0, 0, 0]
 RESET_BATCH_LENGTH = 0x03FF
-RESET_LOADING = 0x0100
+RESET_LOADING = 0x0080
 RESET_COMMAND_LIMIT = 0x7FFF
 MASK_LIMIT = 0x7FFF
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -349,7 +349,7 @@
         self.assertEqual([command.optional for command in commands[-9:]], [False] + [True] * 8)
         model.idle(300)
         self.assertEqual(model.ring_join(), (ABORTED, None))
-        self.assertEqual(model.ring(command_word(READ_REG, address=LOADING)), (OK, 0x0100))
+        self.assertEqual(model.ring(command_word(READ_REG, address=LOADING)), (OK, 0x0080))
         self.assertEqual(model.ring(command_word(READ_REG, address=STATUS)), (OK, 0x8))
 
     # Seen to fail with the second beat sent at once, while the reset may still hold.
@@ -370,7 +370,7 @@
     # Seen to fail with the reset value of BATCH_LENGTH listed as 0x00FF.
     def test_reset_values_masks_and_errors(self):
         model = fresh_model()
-        reset_values = [0, 0x03FF, 0x0100, 0x10000, 0, 0, 0, 0, 0x8, 0, 0, 0, 0, 0x7FFF]
+        reset_values = [0, 0x03FF, 0x0080, 0x10000, 0, 0, 0, 0, 0x8, 0, 0, 0, 0, 0x7FFF]
         for index, value in enumerate(reset_values):
             self.assertEqual(model.ring(command_word(READ_REG, address=index)), (OK, value))
         model.ring(command_word(WRITE_REG, address=BATCH_LENGTH, data=0xFFFFFFFF))
