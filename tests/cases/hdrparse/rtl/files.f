hdrparse_sync.sv
hdrparse_rst_sync.sv
hdrparse_byteshift.sv
hdrparse_crc32c.sv
hdrparse_cdc_fifo.sv
hdrparse_ingress.sv
hdrparse_delay.sv
hdrparse_l2.sv
hdrparse_l3.sv
hdrparse_tcam.sv
hdrparse_lookup.sv
hdrparse_counters.sv
hdrparse_regs.sv
hdrparse_csr.sv
hdrparse_output.sv
hdrparse.sv
hdrparse_top.sv
