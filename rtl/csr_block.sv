// Register file
module csr_block (
  input  logic        clk_core,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req,
  input  logic        req_write,
  input  logic [11:2] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [1:0]  req_wstrb,
  input  logic [34:0] req_clear,
  input  logic        req_set_port,
  input  logic        req_set_coord,
  input  logic        req_set_size,
  input  logic        req_set_outcfg,
  input  logic        st_empty,
  input  logic        ev_in_valid,
  input  logic [2:0]  ev_in_vc,
  input  logic        ev_out_valid,
  input  logic [2:0]  ev_out_vc,
  input  logic        ev_out_tail,
  input  logic [7:0]  ev_stall,
  input  logic        ev_err_overflow,
  input  logic        ev_err_sequence,
  input  logic        ev_err_turnback,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_err,
  output logic        cfg_enable_next,
  output logic        cfg_locked_next,
  output logic [2:0]  cfg_port_next,
  output logic [11:0] cfg_coord_next,
  output logic [11:0] cfg_size_m1_next,
  output logic [3:0]  cfg_rowlim_next,
  output logic [47:0] cfg_vc_depth_next,
  output logic [31:0] cfg_xp_depth_next,
  output logic        route_write
);

  localparam int COUNTERS = 35;
  localparam int ERROR_BASE = 32;

  logic        perform;
  logic        write;
  logic [9:0]  word;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_port;
  logic        hit_coord;
  logic        hit_size;
  logic        hit_rowlim;
  logic        hit_outcfg;
  logic        hit_error;
  logic        hit_vc_counter;
  logic        hit_counter;
  logic [5:0]  counter_index;
  logic        mapped;
  logic        denied;
  logic        set_ctrl;
  logic        set_port;
  logic        set_coord;
  logic        set_size;
  logic        set_rowlim;
  logic        set_outcfg;
  logic [31:0] read_data;

  logic        cfg_enable;
  logic        cfg_locked;
  logic [2:0]  cfg_port;
  logic [11:0] cfg_coord;
  logic [11:0] cfg_size_m1;
  logic [3:0]  cfg_rowlim;
  logic [47:0] cfg_vc_depth;
  logic [31:0] cfg_xp_depth;

  logic        in_valid_q;
  logic [2:0]  in_vc_q;
  logic        out_valid_q;
  logic [2:0]  out_vc_q;
  logic        out_tail_q;
  logic [7:0]  stall_q;
  logic        overflow_q;
  logic        sequence_q;
  logic        turnback_q;
  logic        empty_q;

  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_clear;
  logic [COUNTERS-1:0] count_clk;
  logic [31:0]         count [COUNTERS];

  logic        routing_clk;
  logic        outcfg_clk;
  logic        answer_clk;

  // Decode the access
  assign perform = req & ~ack;
  assign write = perform & req_write;
  assign word = req_addr;

  assign hit_ctrl = word == 10'h000;
  assign hit_status = word == 10'h001;
  assign hit_port = word == 10'h002;
  assign hit_coord = word == 10'h003;
  assign hit_size = word == 10'h004;
  assign hit_rowlim = word == 10'h005;
  assign hit_outcfg = word[9:3] == 7'h01;
  assign hit_error = (word[9:2] == 8'h04) & (word[1:0] != 2'd3);
  assign hit_vc_counter = word[9:5] == 5'h02;
  assign hit_counter = hit_error | hit_vc_counter;
  assign counter_index = hit_error ? {4'd8, word[1:0]} : {1'b0, word[4:0]};

  assign mapped = hit_ctrl | hit_status | hit_port | hit_coord | hit_size | hit_rowlim | hit_outcfg | hit_counter;

  // Check write permission
  assign denied = hit_status | (hit_port & (cfg_enable | cfg_locked)) | ((hit_coord | hit_size) & cfg_enable) | (hit_outcfg & cfg_locked);

  assign set_ctrl = write & hit_ctrl;
  assign set_rowlim = write & hit_rowlim;

  // Take the gated writes from the slave's decode
  // These strobes open clock gates, so they start from flops that hold the decoded request
  // rather than from req_addr.
  assign set_port = perform & req_set_port & ~cfg_enable & ~cfg_locked;
  assign set_coord = perform & req_set_coord & ~cfg_enable;
  assign set_size = perform & req_set_size & ~cfg_enable;
  assign set_outcfg = perform & req_set_outcfg & ~cfg_locked;
  assign route_write = set_port | set_coord | set_size;

  // Handshake
  // A core reset holds ack high, so a request raised before the reset is never served after it.
  always_ff @(posedge clk_core) begin
    if (rst)
      ack <= 1'b1;
    else
      ack <= req;
  end

  clock_gate u_answer_gate (
    .clk         (clk_core),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ack_rdata <= read_data;
    ack_err <= ~mapped | (req_write & denied);
  end

  // Next state of the configuration
  // The control column keeps copies of these registers loaded from the same values, so
  // every copy equals its register in every cycle.
  always_comb begin
    if (rst) begin
      cfg_enable_next   = 1'b0;
      cfg_locked_next   = 1'b0;
      cfg_rowlim_next   = 4'd8;
      cfg_port_next     = '0;
      cfg_coord_next    = '0;
      cfg_size_m1_next  = '0;
      for (int o = 0; o < 8; o++) begin
        cfg_vc_depth_next[6*o +: 6] = 6'd48;
        cfg_xp_depth_next[4*o +: 4] = 4'd8;
      end
    end else begin
      cfg_enable_next   = cfg_enable;
      cfg_locked_next   = cfg_locked;
      cfg_rowlim_next   = cfg_rowlim;
      cfg_port_next     = cfg_port;
      cfg_coord_next    = cfg_coord;
      cfg_size_m1_next  = cfg_size_m1;
      cfg_vc_depth_next = cfg_vc_depth;
      cfg_xp_depth_next = cfg_xp_depth;
      if (set_ctrl & req_wstrb[0])
        cfg_enable_next = req_wdata[0];
      if (set_ctrl & req_wstrb[0] & req_wdata[0])
        cfg_locked_next = 1'b1;
      if (set_rowlim & req_wstrb[0])
        cfg_rowlim_next = req_wdata[3:0];
      if (set_port & req_wstrb[0])
        cfg_port_next = req_wdata[2:0];
      if (set_coord & req_wstrb[0])
        cfg_coord_next[7:0] = req_wdata[7:0];
      if (set_coord & req_wstrb[1])
        cfg_coord_next[11:8] = req_wdata[11:8];
      if (set_size & req_wstrb[0])
        cfg_size_m1_next[7:0] = req_wdata[7:0];
      if (set_size & req_wstrb[1])
        cfg_size_m1_next[11:8] = req_wdata[11:8];
      for (int o = 0; o < 8; o++) begin
        if (set_outcfg & (word[2:0] == o[2:0]) & req_wstrb[0])
          cfg_vc_depth_next[6*o +: 6] = req_wdata[5:0];
        if (set_outcfg & (word[2:0] == o[2:0]) & req_wstrb[1])
          cfg_xp_depth_next[4*o +: 4] = req_wdata[11:8];
      end
    end
  end

  // Control and status
  always_ff @(posedge clk_core) begin
    cfg_enable <= cfg_enable_next;
    cfg_locked <= cfg_locked_next;
    cfg_rowlim <= cfg_rowlim_next;
  end

  always_ff @(posedge clk_core) begin
    if (rst)
      empty_q <= 1'b1;
    else
      empty_q <= st_empty;
  end

  // Routing group
  clock_gate u_routing_gate (
    .clk         (clk_core),
    .enable      (rst | set_port | set_coord | set_size),
    .test_enable (scan_en),
    .gated_clk   (routing_clk)
  );

  always_ff @(posedge routing_clk) begin
    cfg_port <= cfg_port_next;
    cfg_coord <= cfg_coord_next;
    cfg_size_m1 <= cfg_size_m1_next;
  end

  // Output group
  clock_gate u_outcfg_gate (
    .clk         (clk_core),
    .enable      (rst | set_outcfg),
    .test_enable (scan_en),
    .gated_clk   (outcfg_clk)
  );

  always_ff @(posedge outcfg_clk) begin
    cfg_vc_depth <= cfg_vc_depth_next;
    cfg_xp_depth <= cfg_xp_depth_next;
  end

  // Register the events
  // Events are counted one cycle late to keep the pick and the other event sources off the counter gates.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
      stall_q <= '0;
      overflow_q <= 1'b0;
      sequence_q <= 1'b0;
      turnback_q <= 1'b0;
    end else begin
      in_valid_q <= ev_in_valid;
      out_valid_q <= ev_out_valid;
      stall_q <= ev_stall;
      overflow_q <= ev_err_overflow;
      sequence_q <= ev_err_sequence;
      turnback_q <= ev_err_turnback;
    end
  end

  always_ff @(posedge clk_core) begin
    in_vc_q <= ev_in_vc;
    out_vc_q <= ev_out_vc;
    out_tail_q <= ev_out_tail;
  end

  // Decode the events
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      count_event[4*v] = in_valid_q & (in_vc_q == v[2:0]);
      count_event[4*v+1] = out_valid_q & (out_vc_q == v[2:0]);
      count_event[4*v+2] = out_valid_q & (out_vc_q == v[2:0]) & out_tail_q;
      count_event[4*v+3] = stall_q[v];
    end
    count_event[ERROR_BASE] = overflow_q;
    count_event[ERROR_BASE+1] = sequence_q;
    count_event[ERROR_BASE+2] = turnback_q;
  end

  // Select the clears
  assign count_clear = {COUNTERS{perform}} & req_clear;

  // Counters
  // Each counter has its own gate, open only for an event, a clear or the reset, so the flops need no hold path.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (rst | count_event[i] | count_clear[i]),
      .test_enable (scan_en),
      .gated_clk   (count_clk[i])
    );

    logic [31:0] value;

    always_ff @(posedge count_clk[i]) begin
      if (rst)
        value <= '0;
      else if (count_clear[i])
        value <= {31'd0, count_event[i]};
      else
        value <= value + 32'd1;
    end

    assign count[i] = value;
  end

  // Read multiplexer
  always_comb begin
    read_data = '0;
    read_data[0] = hit_ctrl & cfg_enable;
    read_data[1:0] = read_data[1:0] | ({2{hit_status}} & {empty_q, cfg_locked});
    read_data[2:0] = read_data[2:0] | ({3{hit_port}} & cfg_port);
    read_data[11:0] = read_data[11:0] | ({12{hit_coord}} & cfg_coord) | ({12{hit_size}} & cfg_size_m1);
    read_data[3:0] = read_data[3:0] | ({4{hit_rowlim}} & cfg_rowlim);
    for (int o = 0; o < 8; o++) begin
      read_data[5:0] = read_data[5:0] | ({6{hit_outcfg & (word[2:0] == o[2:0])}} & cfg_vc_depth[6*o +: 6]);
      read_data[11:8] = read_data[11:8] | ({4{hit_outcfg & (word[2:0] == o[2:0])}} & cfg_xp_depth[4*o +: 4]);
    end
    for (int i = 0; i < COUNTERS; i++)
      read_data = read_data | ({32{hit_counter & (counter_index == i[5:0])}} & count[i]);
  end

endmodule
