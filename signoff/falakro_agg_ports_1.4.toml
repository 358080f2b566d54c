# Constant drain bits of release 1.4, shared by both speed grades
[[allow]]
what = "constant_output"
names = ["drain_tdata[12]", "drain_tdata[13]", "drain_tdata[14]", "drain_tdata[15]"]
reason = "bits 15:12 of a drain beat are zero, above the EMPTY and CAPPED flags (interface document, drain stream)"
