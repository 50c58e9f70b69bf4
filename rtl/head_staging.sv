// Head staging
module head_staging
  import ingress_pkg::*;
#(
  parameter int STAGE_DEPTH = 2
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic [NUM_VC-1:0]                 pick,
  input  logic                              bypass_valid,
  input  logic [2:0]                        bypass_vc,
  input  logic                              bypass_head,
  input  logic                              bypass_tail,
  input  logic [2:0]                        bypass_port,
  input  logic [2:0]                        bypass_out_vc,
  input  logic [FLIT_WIDTH-1:0]             bypass_data,
  input  logic                              refill_valid,
  input  logic [2:0]                        refill_vc,
  input  logic                              refill_head,
  input  logic                              refill_tail,
  input  logic [2:0]                        refill_port,
  input  logic [2:0]                        refill_out_vc,
  input  logic [FLIT_WIDTH-1:0]             refill_data,
  output logic [NUM_VC-1:0][1:0]            stage_count,
  output logic [NUM_VC-1:0]                 front_valid,
  output logic [NUM_VC-1:0]                 front_head,
  output logic [NUM_VC-1:0]                 front_tail,
  output logic [NUM_VC-1:0]                 front_mature,
  output logic [NUM_VC-1:0][7:0]            front_port_oh,
  output logic [NUM_VC-1:0][7:0]            front_vc_oh,
  output logic [NUM_VC-1:0][FLIT_WIDTH-1:0] front_data,
  output logic [NUM_VC-1:0]                 next_valid,
  output logic [NUM_VC-1:0]                 next_head,
  output logic [NUM_VC-1:0][7:0]            next_port_oh,
  output logic [NUM_VC-1:0][7:0]            next_vc_oh,
  output logic                              stage_empty
);

  logic [15:0] bypass_route;
  logic [15:0] refill_route;

  // decode routes to one-hot
  for (genvar n = 0; n < 8; n++) begin : g_route
    assign bypass_route[8+n] = bypass_port == 3'(n);
    assign bypass_route[n]   = bypass_out_vc == 3'(n);
    assign refill_route[8+n] = refill_port == 3'(n);
    assign refill_route[n]   = refill_out_vc == 3'(n);
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    logic                                   gated_clk;
    logic                                   write_bypass;
    logic                                   write_refill;
    logic                                   write;
    logic                                   pop;
    logic                                   write_head;
    logic                                   write_tail;
    logic [15:0]                            write_route;
    logic [15:0]                            last_route;
    logic [FLIT_WIDTH-1:0]                  write_data;
    logic [1:0]                             count;
    logic                                   mature;
    logic                                   front_from_bypass;
    logic                                   next_from_entry;
    logic [STAGE_DEPTH-1:0]                 entry_head;
    logic [STAGE_DEPTH-1:0]                 entry_tail;
    logic [STAGE_DEPTH-1:0][15:0]           entry_route;
    logic [STAGE_DEPTH-1:0][FLIT_WIDTH-1:0] entry_data;

    // select the write source
    assign write_bypass = bypass_valid && bypass_vc == 3'(v);
    assign write_refill = refill_valid && refill_vc == 3'(v);
    assign write        = write_bypass || write_refill;
    assign pop          = pick[v];
    assign write_head   = write_bypass ? bypass_head : refill_head;
    assign write_tail   = write_bypass ? bypass_tail : refill_tail;
    assign write_data   = write_bypass ? bypass_data : refill_data;

    // body flits follow the route of their head
    always_comb begin
      if (!write_head) begin
        write_route = last_route;
      end else if (write_bypass) begin
        write_route = bypass_route;
      end else begin
        write_route = refill_route;
      end
    end

    // gate the entries of this VC
    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || pop || write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // A head that bypasses into the front waits one cycle before it can be
    // picked, which gives the specified four cycles into an owned output VC.
    // Refilled heads are not held back, so a VC fed from its ring keeps up.
    assign front_from_bypass = write_bypass && count == (pop ? 2'd1 : 2'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        count  <= 2'd0;
        mature <= 1'b0;
      end else begin
        count  <= count + 2'(write) - 2'(pop);
        mature <= !front_from_bypass;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        last_route <= '0;
      end else if (write && write_head) begin
        last_route <= write_route;
      end
    end

    // entries, front at index 0
    for (genvar k = 0; k < STAGE_DEPTH; k++) begin : g_entry
      logic                  load_write;
      logic                  load_shift;
      logic                  shift_head;
      logic                  shift_tail;
      logic [15:0]           shift_route;
      logic [FLIT_WIDTH-1:0] shift_data;

      assign load_write = write && count == (pop ? 2'(k + 1) : 2'(k));

      if (k < STAGE_DEPTH - 1) begin : g_shift
        assign load_shift  = pop && !load_write;
        assign shift_head  = entry_head[k+1];
        assign shift_tail  = entry_tail[k+1];
        assign shift_route = entry_route[k+1];
        assign shift_data  = entry_data[k+1];
      end else begin : g_last
        assign load_shift  = 1'b0;
        assign shift_head  = 1'b0;
        assign shift_tail  = 1'b0;
        assign shift_route = '0;
        assign shift_data  = '0;
      end

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          entry_head[k]  <= 1'b0;
          entry_tail[k]  <= 1'b0;
          entry_route[k] <= '0;
        end else if (load_write) begin
          entry_head[k]  <= write_head;
          entry_tail[k]  <= write_tail;
          entry_route[k] <= write_route;
        end else if (load_shift) begin
          entry_head[k]  <= shift_head;
          entry_tail[k]  <= shift_tail;
          entry_route[k] <= shift_route;
        end
      end

      always_ff @(posedge gated_clk) begin
        if (load_write) begin
          entry_data[k] <= write_data;
        end else if (load_shift) begin
          entry_data[k] <= shift_data;
        end
      end
    end

    // check that a write always finds a free entry
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(write && !pop && count == 2'(STAGE_DEPTH)));
      end
    end

    // front and next front
    assign stage_count[v]   = count;
    assign front_valid[v]   = count != 2'd0;
    assign front_head[v]    = entry_head[0];
    assign front_tail[v]    = entry_tail[0];
    assign front_mature[v]  = mature;
    assign front_port_oh[v] = entry_route[0][15:8];
    assign front_vc_oh[v]   = entry_route[0][7:0];
    assign front_data[v]    = entry_data[0];

    assign next_from_entry = pop ? count >= 2'd2 : count != 2'd0;
    assign next_valid[v]   = next_from_entry || write;

    always_comb begin
      if (next_from_entry) begin
        next_head[v]    = pop ? entry_head[1] : entry_head[0];
        next_port_oh[v] = pop ? entry_route[1][15:8] : entry_route[0][15:8];
        next_vc_oh[v]   = pop ? entry_route[1][7:0] : entry_route[0][7:0];
      end else begin
        next_head[v]    = write_head;
        next_port_oh[v] = write_route[15:8];
        next_vc_oh[v]   = write_route[7:0];
      end
    end
  end

  // report an empty staging
  always_comb begin
    stage_empty = 1'b1;
    for (int v = 0; v < NUM_VC; v++) begin
      stage_empty = stage_empty && !front_valid[v];
    end
  end

endmodule
