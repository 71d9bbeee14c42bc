# Supply connections

# Connect the supplies of cells that repair and legalization added
global_connect
