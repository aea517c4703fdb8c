# FLOORPLAN
# The 42 um SRAM needs a core taller than the square one for this area
export CORE_ASPECT_RATIO = 1.6

# SRAM centers as fractions of the core, read by macro_place.tcl
export PKTBUF_MACRO_SLOTS = fakeram7_256x32 {{0.30 0.50}} fakeram7_64x21 {{0.70 0.50}}
