# Supply pins of the cells added since the grid was built

# The flow itself runs global_connect only at the final report, and the port
# and repair buffers of placement would stay off the supply nets until then.
global_connect
