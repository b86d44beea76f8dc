# The truncated product of the ECO 2 guide is mapped apart from the rounding logic.
setattr -mod -set keep_hierarchy 1 siu_fp_truncate*
