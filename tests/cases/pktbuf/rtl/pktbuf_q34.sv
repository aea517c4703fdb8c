// Full configuration after the drop that adds two queues, in the 32-queue floorplan.
module pktbuf_q34 (
`include "pktbuf_ports.svh"
);

  localparam int QUEUES     = 34;
  localparam int DATA_BANKS = 8;
  localparam int LINK_BANKS = 4;
  localparam int CLASS_BITS = 8;
  localparam int FIFO_AW    = 4;

  // The body is included rather than instantiated so that the clock cells, clock
  // gates and reset synchronizers keep their names at the top of the flat netlist.
`include "pktbuf_body.svh"

endmodule
