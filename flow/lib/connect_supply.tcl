# Supply connections

# connect cells added since the grid
global_connect
