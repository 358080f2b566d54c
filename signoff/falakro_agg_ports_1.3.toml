# Constant drain bits of releases 1.0 to 1.3, shared by both speed grades
[[allow]]
what = "constant_output"
names = ["drain_tdata[10]", "drain_tdata[11]", "drain_tdata[12]", "drain_tdata[13]", "drain_tdata[14]", "drain_tdata[15]"]
reason = "bits 15:10 of a drain beat are zero, between the 10-bit group index and the count (interface document, drain stream)"
