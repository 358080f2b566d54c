# Constant outputs of the 1,024-group block

[[allow]]
what = "constant_output"
names = ["drain_tdata[12]", "drain_tdata[13]", "drain_tdata[14]", "drain_tdata[15]"]
reason = "bit 12 of a drain beat holds index bit 10, which is 0 with 1,024 groups, and bits 15:13 are zero (interface document, drain stream)"
