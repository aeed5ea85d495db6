# Brunig-LCM banks
# The kit's model ORs new data into the word; ours writes plainly
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
