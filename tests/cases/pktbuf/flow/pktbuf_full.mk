# FLOORPLAN
export CORE_ASPECT_RATIO = 1

# SRAM centers as fractions of the core, big SRAMs first, read by macro_place.tcl
export PKTBUF_MACRO_SLOTS = fakeram7_256x32 { \
  {0.14 0.22} {0.38 0.22} {0.62 0.22} {0.86 0.22} \
  {0.14 0.78} {0.38 0.78} {0.62 0.78} {0.86 0.78} \
} fakeram7_64x21 { \
  {0.20 0.50} {0.40 0.50} {0.60 0.50} {0.80 0.50} \
}
