// Ingress word path with CRC check, classification and cell writes.
module pktbuf_ingress #(
  parameter int QW         = 4,
  parameter int PW         = 8,
  parameter int CWW        = 3,
  parameter int NCW        = 4,
  parameter int CLASS_BITS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // ingress port
  input  logic                  ing_valid,
  output logic                  ing_ready,
  input  logic                  ing_sop,
  input  logic                  ing_eop,
  input  logic [31:0]           ing_data,
  input  logic [1:0]            ing_bytes,

  // classification table
  output logic [CLASS_BITS-1:0] cls_index,
  input  logic [QW-1:0]         cls_queue,

  // spare cell
  output logic                  alloc_req,
  input  logic                  alloc_gnt,
  input  logic [PW-1:0]         alloc_cell,
  input  logic                  free_none,
  output logic                  spare_valid,

  // chain link write
  output logic                  lw_req,
  output logic [PW-1:0]         lw_cell,
  output logic [PW-1:0]         lw_next,
  input  logic                  lw_gnt,

  // packet end
  output logic                  commit_req,
  input  logic                  commit_gnt,
  output logic                  drop_req,
  input  logic                  drop_gnt,
  output logic [QW-1:0]         pkt_queue,
  output logic [PW-1:0]         pkt_first,
  output logic [PW-1:0]         pkt_last,
  output logic [7:0]            pkt_len,
  output logic [NCW-1:0]        pkt_cells,

  // data write
  output logic                  dw_req,
  output logic [PW-1:0]         dw_cell,
  output logic [CWW-1:0]        dw_word,
  output logic [31:0]           dw_data,
  input  logic                  dw_gnt,

  // statistics events
  output logic                  ev_enq,
  output logic                  ev_crc,
  output logic                  ev_ovf,
  output logic                  ev_fmt
);

  localparam int MAX_WORDS = 63;   // payload words, CRC word excluded

  // INPUT STAGE
  logic        in_valid;
  logic        in_sop;
  logic        in_eop;
  logic [31:0] in_data;
  logic [1:0]  in_bytes;
  logic        consume;

  assign ing_ready = rst_n & (~in_valid | consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) in_valid <= 1'b0;
    else if (ing_ready) in_valid <= ing_valid;
  end

  always_ff @(posedge clk) begin
    if (ing_ready && ing_valid) begin
      in_sop   <= ing_sop;
      in_eop   <= ing_eop;
      in_data  <= ing_data;
      in_bytes <= ing_bytes;
    end
  end

  assign cls_index = in_data[CLASS_BITS-1:0];

  // PACKET STATE
  logic            active;
  logic            overflow;
  logic            too_long;
  logic [5:0]      words;          // payload words stored
  logic [NCW-1:0]  cells;
  logic [QW-1:0]   queue;
  logic [PW-1:0]   first_cell;
  logic [PW-1:0]   cur_cell;
  logic [PW-1:0]   spare_cell;
  logic            lw_pend;
  logic [PW-1:0]   lw_cell_q;
  logic [PW-1:0]   lw_next_q;
  logic [31:0]     crc_q;
  logic [31:0]     held_word;      // CRC runs one word behind the data

  logic [31:0] crc_full;
  logic [31:0] crc_last;
  logic        crc_good;

  pktbuf_crc32 u_crc_full (.crc_in(crc_q), .data(held_word), .bytes_m1(2'd3),     .crc_out(crc_full));
  pktbuf_crc32 u_crc_last (.crc_in(crc_q), .data(held_word), .bytes_m1(in_bytes), .crc_out(crc_last));

  assign crc_good = (~crc_last == in_data);

  // WORD DECISION
  logic do_start;
  logic do_start_ovf;
  logic do_store;
  logic do_new_cell;
  logic do_set_ovf;
  logic do_set_long;
  logic do_close;
  logic new_cell;

  assign new_cell = (words[CWW-1:0] == '0);

  always_comb begin
    consume      = 1'b0;
    dw_req       = 1'b0;
    dw_cell      = cur_cell;
    dw_word      = words[CWW-1:0];
    commit_req   = 1'b0;
    drop_req     = 1'b0;
    ev_enq       = 1'b0;
    ev_crc       = 1'b0;
    ev_ovf       = 1'b0;
    ev_fmt       = 1'b0;
    do_start     = 1'b0;
    do_start_ovf = 1'b0;
    do_store     = 1'b0;
    do_new_cell  = 1'b0;
    do_set_ovf   = 1'b0;
    do_set_long  = 1'b0;
    do_close     = 1'b0;

    if (in_valid) begin
      if (in_sop && active) begin
        // previous packet lost its eop: free it, then take the sop word
        if (cells == '0) begin
          ev_fmt   = 1'b1;
          do_close = 1'b1;
        end else begin
          drop_req = ~lw_pend;
          if (drop_gnt) begin
            ev_fmt   = 1'b1;
            do_close = 1'b1;
          end
        end
      end else if (in_sop && in_eop) begin
        consume = 1'b1;
        ev_fmt  = 1'b1;
      end else if (in_sop) begin
        if (spare_valid) begin
          dw_req  = 1'b1;
          dw_cell = spare_cell;
          dw_word = '0;
          if (dw_gnt) begin
            consume  = 1'b1;
            do_start = 1'b1;
          end
        end else if (free_none) begin
          consume      = 1'b1;
          do_start_ovf = 1'b1;
        end
      end else if (!active) begin
        consume = 1'b1;
        ev_fmt  = 1'b1;
      end else if (!in_eop) begin
        if (overflow || too_long) begin
          consume = 1'b1;
        end else if (words == 6'(MAX_WORDS)) begin
          consume     = 1'b1;
          do_set_long = 1'b1;
        end else if (new_cell) begin
          if (spare_valid && !lw_pend) begin
            dw_req  = 1'b1;
            dw_cell = spare_cell;
            if (dw_gnt) begin
              consume     = 1'b1;
              do_store    = 1'b1;
              do_new_cell = 1'b1;
            end
          end else if (!spare_valid && free_none) begin
            consume    = 1'b1;
            do_set_ovf = 1'b1;
          end
        end else begin
          dw_req = 1'b1;
          if (dw_gnt) begin
            consume  = 1'b1;
            do_store = 1'b1;
          end
        end
      end else begin
        // eop carries the CRC word
        if (!overflow && !too_long && crc_good) begin
          commit_req = ~lw_pend;
          if (commit_gnt) begin
            consume  = 1'b1;
            do_close = 1'b1;
            ev_enq   = 1'b1;
          end
        end else begin
          if (cells == '0) begin
            consume = 1'b1;
          end else begin
            drop_req = ~lw_pend;
            consume  = drop_gnt;
          end
          if (consume) begin
            do_close = 1'b1;
            ev_ovf   = overflow;
            ev_fmt   = ~overflow & too_long;
            ev_crc   = ~overflow & ~too_long;
          end
        end
      end
    end
  end

  assign dw_data    = in_data;
  assign pkt_queue  = queue;
  assign pkt_first  = first_cell;
  assign pkt_last   = cur_cell;
  assign pkt_len    = {words - 6'd1, in_bytes};
  assign pkt_cells  = cells;
  assign alloc_req  = ~spare_valid;
  assign lw_req     = lw_pend;
  assign lw_cell    = lw_cell_q;
  assign lw_next    = lw_next_q;

  // STATE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      overflow    <= 1'b0;
      too_long    <= 1'b0;
      words       <= '0;
      cells       <= '0;
      spare_valid <= 1'b0;
      lw_pend     <= 1'b0;
    end else begin
      if (alloc_gnt) spare_valid <= 1'b1;
      if (lw_gnt) lw_pend <= 1'b0;

      if (do_start) begin
        active      <= 1'b1;
        overflow    <= 1'b0;
        too_long    <= 1'b0;
        words       <= 6'd1;
        cells       <= NCW'(1);
        spare_valid <= 1'b0;
      end
      if (do_start_ovf) begin
        active   <= 1'b1;
        overflow <= 1'b1;
        too_long <= 1'b0;
        words    <= '0;
        cells    <= '0;
      end
      if (do_store) words <= words + 6'd1;
      if (do_new_cell) begin
        cells       <= cells + NCW'(1);
        spare_valid <= 1'b0;
        lw_pend     <= 1'b1;
      end
      if (do_set_ovf) overflow <= 1'b1;
      if (do_set_long) too_long <= 1'b1;
      if (do_close) active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_gnt) spare_cell <= alloc_cell;
    if (do_start) begin
      queue      <= cls_queue;
      first_cell <= spare_cell;
      cur_cell   <= spare_cell;
      crc_q      <= 32'hFFFF_FFFF;
      held_word  <= in_data;
    end
    if (do_store) begin
      crc_q     <= crc_full;
      held_word <= in_data;
    end
    if (do_new_cell) begin
      cur_cell  <= spare_cell;
      lw_cell_q <= cur_cell;
      lw_next_q <= spare_cell;
    end
  end

endmodule
