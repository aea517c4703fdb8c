// Small configuration with one data and one link SRAM.
module pktbuf_small (
`include "pktbuf_ports.svh"
);

  localparam int QUEUES     = 2;
  localparam int DATA_BANKS = 1;
  localparam int LINK_BANKS = 1;
  localparam int CLASS_BITS = 2;
  localparam int FIFO_AW    = 2;

  // The body is included rather than instantiated so that the clock cells, clock
  // gates and reset synchronizers keep their names at the top of the flat netlist.
`include "pktbuf_body.svh"

endmodule
