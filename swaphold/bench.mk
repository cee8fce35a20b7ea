# Release 1.6: model, cases and bench of the swap hold (included after swaphold/swaphold.mk)
