// Packet buffer with CRC check, per-queue cell lists and deficit round robin readout.
module pktbuf #(
  parameter int QUEUES     = 32,
  parameter int DATA_BANKS = 8,    // fakeram7_256x32 macros
  parameter int LINK_BANKS = 4,    // fakeram7_64x21 macros
  parameter int CLASS_BITS = 8,
  parameter int FIFO_AW    = 4
) (
`include "pktbuf_ports.svh"
);

  // The body is included rather than instantiated so that the clock cells, clock
  // gates and reset synchronizers keep their names at the top of the flat netlist.
`include "pktbuf_body.svh"

endmodule
