# Brunig-LCM 8 KB derivative banks
# The kit ships no model of the 128-word bank; ours reads in one cycle and writes plainly
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]
