# Supply connection

# Connect the supply pins of the buffers that repair and legalization added
global_connect
