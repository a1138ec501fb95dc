# After detailed placement

# supplies of the buffers that repair has added
global_connect
