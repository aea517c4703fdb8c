+incdir+.
pktbuf_sync.sv
pktbuf_rst_sync.sv
pktbuf_crc32.sv
pktbuf_ingress.sv
pktbuf_bufmgr.sv
pktbuf_databank.sv
pktbuf_sched.sv
pktbuf_stats.sv
pktbuf_regs.sv
pktbuf_rbif.sv
pktbuf_afifo.sv
pktbuf_egress.sv
pktbuf.sv
pktbuf_full.sv
pktbuf_small.sv
