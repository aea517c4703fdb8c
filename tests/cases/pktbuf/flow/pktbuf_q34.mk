# SOURCES
# The drop's top is kept out of files.f, whose content is part of the 32-queue start's key
export VERILOG_FILES += $(PKTBUF_RTL)/pktbuf_q34.sv

# FLOORPLAN
# The 32-queue start's die and core, as its floorplan made them from 58% utilization, so that
# the drop lands in the existing floorplan and only its utilization rises
override CORE_UTILIZATION =
unexport CORE_UTILIZATION
export DIE_AREA = 0 0 146.195 146.195
export CORE_AREA = 2.052 2.160 144.180 144.180

# The 32-queue SRAM centers, as fractions of the same core
export PKTBUF_MACRO_SLOTS = fakeram7_256x32 { \
  {0.14 0.22} {0.38 0.22} {0.62 0.22} {0.86 0.22} \
  {0.14 0.78} {0.38 0.78} {0.62 0.78} {0.86 0.78} \
} fakeram7_64x21 { \
  {0.20 0.50} {0.40 0.50} {0.60 0.50} {0.80 0.50} \
}
