// Flit buffer
module flit_buffer
  import ingress_pkg::*;
#(
  parameter int STAGE_DEPTH = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         cfg_enable,
  input  logic [2:0]                   cfg_port,
  input  logic [11:0]                  cfg_coord,
  input  logic [11:0]                  cfg_size_m1,
  input  logic                         d_keep,
  input  logic [2:0]                   d_vc,
  input  logic                         d_head,
  input  logic                         d_tail,
  input  logic [FLIT_WIDTH-1:0]        d_data,
  input  logic [NUM_VC-1:0]            pick,
  input  logic                         pick_valid,
  input  logic [NUM_VC-1:0][1:0]       stage_count,
  output logic                         bypass_valid_keep,
  output logic                         bypass_valid_pop,
  output logic [2:0]                   bypass_vc,
  output logic                         bypass_head,
  output logic                         bypass_tail,
  output logic                         bypass_drop,
  output logic [2:0]                   bypass_port,
  output logic [2:0]                   bypass_out_vc,
  output logic [FLIT_WIDTH-1:0]        bypass_data,
  output logic                         refill_valid,
  output logic [2:0]                   refill_vc,
  output logic                         refill_head,
  output logic                         refill_tail,
  output logic                         refill_drop,
  output logic [2:0]                   refill_port,
  output logic [2:0]                   refill_out_vc,
  output logic [FLIT_WIDTH-1:0]        refill_data,
  output logic                         buffer_empty
);

  // A refill choice carries {bank enables, issue, VC, slot, head, tail}.
  localparam int REFILL_WIDTH = NUM_BANK + 12;

  logic [NUM_VC-1:0][5:0]              write_slot;
  logic [NUM_VC-1:0][5:0]              read_slot;
  logic [NUM_VC-1:0][5:0]              ring_count;
  logic [NUM_VC-1:0][RING_DEPTH-1:0]   slot_head;
  logic [NUM_VC-1:0][RING_DEPTH-1:0]   slot_tail;
  logic [NUM_VC-1:0]                   ring_ready;
  logic [NUM_VC-1:0]                   in_flight;
  logic [NUM_VC-1:0][1:0]              level;
  logic [NUM_VC-1:0]                   candidate;
  logic [NUM_VC-1:0]                   wins_if_picked;
  logic [NUM_VC-1:0]                   head_at_read;
  logic [NUM_VC-1:0]                   tail_at_read;
  logic [NUM_VC-1:0]                   refill_select;
  logic [NUM_VC-1:0]                   background_select;
  logic [NUM_VC-1:0][NUM_BANK-1:0]     background_bank;
  logic                                background_valid;
  logic [2:0]                          background_vc;
  logic [1:0]                          background_level;
  logic [REFILL_WIDTH-1:0]             background_choice;
  logic [NUM_VC-1:0][REFILL_WIDTH-1:0] choice_if_picked;
  logic [REFILL_WIDTH-1:0]             refill_choice;
  logic                                refill_issue;
  logic [2:0]                          refill_issue_vc;
  logic [5:0]                          refill_slot;
  logic                                refill_slot_head;
  logic                                refill_slot_tail;
  logic                                flight_valid;
  logic [2:0]                          flight_vc;
  logic [1:0]                          flight_bank;
  logic                                flight_head;
  logic                                flight_tail;
  logic                                d_ring_empty;
  logic                                d_in_flight;
  logic                                d_room;
  logic                                bypass_sure;
  logic                                sram_write;
  logic [5:0]                          d_slot;
  logic [6:0]                          write_row;
  logic [6:0]                          read_row;
  logic [NUM_BANK-1:0]                 write_enable;
  logic [NUM_BANK-1:0]                 refill_bank;
  logic [NUM_BANK-1:0]                 read_enable;
  logic [NUM_BANK-1:0][NUM_SLICE-1:0][63:0] read_data;
  logic [FLIT_WIDTH-1:0]               refill_raw;
  logic [2:0]                          bypass_lookahead;
  logic [2:0]                          refill_lookahead;

  // choose bypass or ring for the flit in D
  // The bypass is given for both outcomes of the pick of d_vc, and each
  // register that depends on it selects with that pick.
  assign d_ring_empty      = ring_count[d_vc] == 6'd0;
  assign d_in_flight       = flight_valid && flight_vc == d_vc;
  assign d_room            = stage_count[d_vc] < 2'(STAGE_DEPTH);
  assign bypass_sure       = cfg_enable && d_ring_empty && !d_in_flight && d_room;
  assign bypass_valid_keep = d_keep && bypass_sure;
  assign bypass_valid_pop  = d_keep && cfg_enable && d_ring_empty && !d_in_flight;

  // The SRAM is also written when the bypass depends on this cycle's pick. The
  // slot at the write pointer is free, so the extra write is harmless and keeps
  // the pick out of the write enable.
  assign sram_write = d_keep && !bypass_sure;
  assign d_slot     = write_slot[d_vc];
  assign write_row  = {d_vc, d_slot[3:0]};

  for (genvar b = 0; b < NUM_BANK; b++) begin : g_write_bank
    assign write_enable[b] = sram_write && d_slot[5:4] == 2'(b);
  end

  // rank VCs for a refill
  for (genvar v = 0; v < NUM_VC; v++) begin : g_rank
    assign ring_ready[v]  = cfg_enable && ring_count[v] != 6'd0;
    assign in_flight[v]   = flight_valid && flight_vc == 3'(v);
    assign level[v]       = stage_count[v] + 2'(in_flight[v]);
    assign candidate[v]   = ring_ready[v] && level[v] < 2'(STAGE_DEPTH);
    assign head_at_read[v] = slot_head[v][read_slot[v]];
    assign tail_at_read[v] = slot_tail[v][read_slot[v]];
  end

  // top up the least filled VC in the background
  always_comb begin
    background_valid = 1'b0;
    background_vc    = 3'd0;
    background_level = 2'd3;
    for (int v = 0; v < NUM_VC; v++) begin
      if (candidate[v] && level[v] < background_level) begin
        background_valid = 1'b1;
        background_vc    = 3'(v);
        background_level = level[v];
      end
    end
  end

  // A picked VC drops one level, and a tie goes to it. Deciding this per VC
  // ahead of the pick keeps the pick to a plain select on the read address.
  for (genvar p = 0; p < NUM_VC; p++) begin : g_win
    always_comb begin
      wins_if_picked[p] = ring_ready[p];
      for (int v = 0; v < NUM_VC; v++) begin
        if (v != p && candidate[v] && level[v] < level[p] - 2'd1) begin
          wins_if_picked[p] = 1'b0;
        end
      end
    end
  end

  // refill choices for each pick and for none
  for (genvar v = 0; v < NUM_VC; v++) begin : g_background
    assign background_select[v] = background_valid && background_vc == 3'(v);

    for (genvar b = 0; b < NUM_BANK; b++) begin : g_bank
      assign background_bank[v][b] = background_select[v] && read_slot[v][5:4] == 2'(b);
    end
  end

  always_comb begin
    background_choice = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      background_choice[12+:NUM_BANK] = background_choice[12+:NUM_BANK] | background_bank[v];
      background_choice[11:0] = background_choice[11:0]
                              | ({12{background_select[v]}} & {1'b1, 3'(v), read_slot[v], head_at_read[v], tail_at_read[v]});
    end
  end

  for (genvar p = 0; p < NUM_VC; p++) begin : g_choice
    logic [NUM_BANK-1:0] bank;

    for (genvar b = 0; b < NUM_BANK; b++) begin : g_bank
      assign bank[b] = read_slot[p][5:4] == 2'(b);
    end

    assign choice_if_picked[p] = wins_if_picked[p] ? {bank, 1'b1, 3'(p), read_slot[p], head_at_read[p], tail_at_read[p]}
                                                   : background_choice;
  end

  // select the refill by the pick
  always_comb begin
    refill_choice = pick_valid ? '0 : background_choice;
    for (int p = 0; p < NUM_VC; p++) begin
      refill_choice = refill_choice | ({REFILL_WIDTH{pick[p]}} & choice_if_picked[p]);
    end
  end

  assign refill_bank      = refill_choice[12+:NUM_BANK];
  assign refill_issue     = refill_choice[11];
  assign refill_issue_vc  = refill_choice[10:8];
  assign refill_slot      = refill_choice[7:2];
  assign refill_slot_head = refill_choice[1];
  assign refill_slot_tail = refill_choice[0];

  // VC v is read when the pick lands on a VC whose choice is v
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      refill_select[v] = !pick_valid && background_select[v];
      for (int p = 0; p < NUM_VC; p++) begin
        refill_select[v] = refill_select[v] || (pick[p] && (wins_if_picked[p] ? p == v : background_select[v]));
      end
    end
  end

  assign read_row = {refill_issue_vc, refill_slot[3:0]};

  for (genvar b = 0; b < NUM_BANK; b++) begin : g_read_bank
    assign read_enable[b] = refill_bank[b];
  end

  // check that no refill reads a slot written at the same edge
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sram_write && refill_issue && d_slot[5:4] == refill_slot[5:4] && write_row == read_row));
    end
  end

  // ring pointers and flags
  for (genvar v = 0; v < NUM_VC; v++) begin : g_ring
    logic                  push_keep;
    logic                  push_pop;
    logic                  push;
    logic                  pull;
    logic [5:0]            ring_count_next;

    // A flit of VC v goes to its ring unless it bypasses, which depends on
    // the pick of v.
    assign push_keep = d_keep && d_vc == 3'(v) && !bypass_valid_keep;
    assign push_pop  = d_keep && d_vc == 3'(v) && !bypass_valid_pop;
    assign push      = pick[v] ? push_pop : push_keep;
    assign pull      = refill_select[v];

    always_comb begin
      if (push && !pull) begin
        ring_count_next = ring_count[v] + 6'd1;
      end else if (pull && !push) begin
        ring_count_next = ring_count[v] - 6'd1;
      end else begin
        ring_count_next = ring_count[v];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        ring_count[v] <= 6'd0;
      end else begin
        ring_count[v] <= ring_count_next;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_slot[v] <= 6'd0;
      end else if (push) begin
        write_slot[v] <= write_slot[v] == 6'(RING_DEPTH - 1) ? 6'd0 : write_slot[v] + 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_slot[v] <= 6'd0;
      end else if (pull) begin
        read_slot[v] <= read_slot[v] == 6'(RING_DEPTH - 1) ? 6'd0 : read_slot[v] + 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_head[v] <= '0;
        slot_tail[v] <= '0;
      end else if (push) begin
        slot_head[v][write_slot[v]] <= d_head;
        slot_tail[v][write_slot[v]] <= d_tail;
      end
    end
  end

  // refill in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 1'b0;
      flight_vc    <= 3'd0;
      flight_bank  <= 2'd0;
      flight_head  <= 1'b0;
      flight_tail  <= 1'b0;
    end else begin
      flight_valid <= refill_issue;
      flight_vc    <= refill_issue_vc;
      flight_bank  <= refill_slot[5:4];
      flight_head  <= refill_slot_head;
      flight_tail  <= refill_slot_tail;
    end
  end

  // memories
  sram_1r1w_128x64 u_sram_b0_s0 (
    .clk   (clk),
    .ren   (read_enable[0]),
    .raddr (read_row),
    .rdata (read_data[0][0]),
    .wen   (write_enable[0]),
    .waddr (write_row),
    .wdata (d_data[63:0])
  );

  sram_1r1w_128x64 u_sram_b0_s1 (
    .clk   (clk),
    .ren   (read_enable[0]),
    .raddr (read_row),
    .rdata (read_data[0][1]),
    .wen   (write_enable[0]),
    .waddr (write_row),
    .wdata (d_data[127:64])
  );

  sram_1r1w_128x64 u_sram_b0_s2 (
    .clk   (clk),
    .ren   (read_enable[0]),
    .raddr (read_row),
    .rdata (read_data[0][2]),
    .wen   (write_enable[0]),
    .waddr (write_row),
    .wdata (d_data[191:128])
  );

  sram_1r1w_128x64 u_sram_b0_s3 (
    .clk   (clk),
    .ren   (read_enable[0]),
    .raddr (read_row),
    .rdata (read_data[0][3]),
    .wen   (write_enable[0]),
    .waddr (write_row),
    .wdata (d_data[255:192])
  );

  sram_1r1w_128x64 u_sram_b1_s0 (
    .clk   (clk),
    .ren   (read_enable[1]),
    .raddr (read_row),
    .rdata (read_data[1][0]),
    .wen   (write_enable[1]),
    .waddr (write_row),
    .wdata (d_data[63:0])
  );

  sram_1r1w_128x64 u_sram_b1_s1 (
    .clk   (clk),
    .ren   (read_enable[1]),
    .raddr (read_row),
    .rdata (read_data[1][1]),
    .wen   (write_enable[1]),
    .waddr (write_row),
    .wdata (d_data[127:64])
  );

  sram_1r1w_128x64 u_sram_b1_s2 (
    .clk   (clk),
    .ren   (read_enable[1]),
    .raddr (read_row),
    .rdata (read_data[1][2]),
    .wen   (write_enable[1]),
    .waddr (write_row),
    .wdata (d_data[191:128])
  );

  sram_1r1w_128x64 u_sram_b1_s3 (
    .clk   (clk),
    .ren   (read_enable[1]),
    .raddr (read_row),
    .rdata (read_data[1][3]),
    .wen   (write_enable[1]),
    .waddr (write_row),
    .wdata (d_data[255:192])
  );

  sram_1r1w_128x64 u_sram_b2_s0 (
    .clk   (clk),
    .ren   (read_enable[2]),
    .raddr (read_row),
    .rdata (read_data[2][0]),
    .wen   (write_enable[2]),
    .waddr (write_row),
    .wdata (d_data[63:0])
  );

  sram_1r1w_128x64 u_sram_b2_s1 (
    .clk   (clk),
    .ren   (read_enable[2]),
    .raddr (read_row),
    .rdata (read_data[2][1]),
    .wen   (write_enable[2]),
    .waddr (write_row),
    .wdata (d_data[127:64])
  );

  sram_1r1w_128x64 u_sram_b2_s2 (
    .clk   (clk),
    .ren   (read_enable[2]),
    .raddr (read_row),
    .rdata (read_data[2][2]),
    .wen   (write_enable[2]),
    .waddr (write_row),
    .wdata (d_data[191:128])
  );

  sram_1r1w_128x64 u_sram_b2_s3 (
    .clk   (clk),
    .ren   (read_enable[2]),
    .raddr (read_row),
    .rdata (read_data[2][3]),
    .wen   (write_enable[2]),
    .waddr (write_row),
    .wdata (d_data[255:192])
  );

  // select the bank of the refill
  for (genvar k = 0; k < NUM_SLICE; k++) begin : g_slice
    always_comb begin
      case (flight_bank)
        2'd0:    refill_raw[64*k+:64] = read_data[0][k];
        2'd1:    refill_raw[64*k+:64] = read_data[1][k];
        default: refill_raw[64*k+:64] = read_data[2][k];
      endcase
    end
  end

  // decode heads on both paths
  route_decode u_decode_bypass (
    .header         (d_data[15:0]),
    .in_vc          (d_vc),
    .port_dim       (cfg_port[2:1]),
    .cfg_coord      (cfg_coord),
    .cfg_size_m1    (cfg_size_m1),
    .out_port       (bypass_port),
    .out_vc         (bypass_out_vc),
    .next_lookahead (bypass_lookahead)
  );

  route_decode u_decode_refill (
    .header         (refill_raw[15:0]),
    .in_vc          (flight_vc),
    .port_dim       (cfg_port[2:1]),
    .cfg_coord      (cfg_coord),
    .cfg_size_m1    (cfg_size_m1),
    .out_port       (refill_port),
    .out_vc         (refill_out_vc),
    .next_lookahead (refill_lookahead)
  );

  // mark turn-back heads
  assign bypass_drop = bypass_port == cfg_port;
  assign refill_drop = refill_port == cfg_port;

  // rewrite the lookahead of heads
  assign bypass_vc   = d_vc;
  assign bypass_head = d_head;
  assign bypass_tail = d_tail;
  assign bypass_data = d_head ? {d_data[FLIT_WIDTH-1:16], bypass_lookahead, d_data[12:0]} : d_data;

  assign refill_valid = flight_valid;
  assign refill_vc    = flight_vc;
  assign refill_head  = flight_head;
  assign refill_tail  = flight_tail;
  assign refill_data  = flight_head ? {refill_raw[FLIT_WIDTH-1:16], refill_lookahead, refill_raw[12:0]} : refill_raw;

  // report an empty buffer
  always_comb begin
    buffer_empty = !flight_valid;
    for (int v = 0; v < NUM_VC; v++) begin
      buffer_empty = buffer_empty && ring_count[v] == 6'd0;
    end
  end

endmodule
