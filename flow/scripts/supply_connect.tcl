# Buffers from placement and repair, and the scan port buffers, join the supply nets.
global_connect
