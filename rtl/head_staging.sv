// Staging tags of the control column
module head_staging
  import ingress_pkg::*;
#(
  parameter int STAGE_DEPTH = 3
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic [NUM_VC-1:0]                pick,
  input  logic                             bypass_valid,
  input  logic [2:0]                       bypass_vc,
  input  logic                             bypass_head,
  input  logic                             bypass_tail,
  input  logic [ROUTE_WIDTH-1:0]           bypass_route,
  input  logic                             land_valid,
  input  logic [2:0]                       land_vc,
  input  logic                             land_head,
  input  logic                             land_tail,
  input  logic [ROUTE_WIDTH-1:0]           land_route,
  output logic [NUM_VC-1:0][1:0]           stage_count,
  output logic [NUM_VC-1:0]                front_valid,
  output logic [NUM_VC-1:0]                flag_valid_keep,
  output logic [NUM_VC-1:0][TAG_WIDTH-1:0] flag_tag_keep,
  output logic [NUM_VC-1:0]                flag_valid_pop,
  output logic [NUM_VC-1:0][TAG_WIDTH-1:0] flag_tag_pop,
  output logic [NUM_VC-1:0]                slot_valid_keep,
  output logic [NUM_VC-1:0][TAG_WIDTH-1:0] slot_tag_keep,
  output logic [NUM_VC-1:0]                slot_valid_pop,
  output logic [NUM_VC-1:0][TAG_WIDTH-1:0] slot_tag_pop,
  output logic                             stage_empty
);

  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    logic                                  write_bypass;
    logic                                  write_land;
    logic                                  write;
    logic                                  pop;
    logic [TAG_WIDTH-1:0]                  bypass_tag;
    logic [TAG_WIDTH-1:0]                  land_tag;
    logic [TAG_WIDTH-1:0]                  write_tag;
    logic [ROUTE_WIDTH-1:0]                last_route;
    logic [1:0]                            count;
    logic [1:0]                            index;
    logic [STAGE_DEPTH-1:0][TAG_WIDTH-1:0] entry;

    assign write_bypass = bypass_valid && bypass_vc == 3'(v);
    assign write_land   = land_valid && land_vc == 3'(v);
    assign write        = write_bypass || write_land;
    assign pop          = pick[v];

    // body flits take the route and drop mark of their head
    always_comb begin
      if (bypass_head) begin
        bypass_tag = {bypass_route[4], bypass_tail, 1'b1, bypass_route[3:0]};
      end else begin
        bypass_tag = {last_route[4], bypass_tail, 1'b0, last_route[3:0]};
      end
    end

    always_comb begin
      if (land_head) begin
        land_tag = {land_route[4], land_tail, 1'b1, land_route[3:0]};
      end else begin
        land_tag = {last_route[4], land_tail, 1'b0, last_route[3:0]};
      end
    end

    assign write_tag = write_bypass ? bypass_tag : land_tag;

    always_ff @(posedge clk) begin
      if (rst) begin
        last_route <= '0;
      end else if (write && write_tag[TAG_HEAD]) begin
        last_route <= {write_tag[TAG_DROP], write_tag[3:0]};
      end
    end

    // count and entries, front at index 0
    assign index = pop ? count - 2'd1 : count;

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 2'd0;
      end else begin
        count <= count + 2'(write) - 2'(pop);
      end
    end

    for (genvar k = 0; k < STAGE_DEPTH; k++) begin : g_entry
      logic [TAG_WIDTH-1:0] shift_tag;

      if (k < STAGE_DEPTH - 1) begin : g_shift
        assign shift_tag = entry[k+1];
      end else begin : g_last
        assign shift_tag = entry[k];
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          entry[k] <= '0;
        end else if (write && index == 2'(k)) begin
          entry[k] <= write_tag;
        end else if (pop) begin
          entry[k] <= shift_tag;
        end
      end
    end

    // check that a write finds a free entry and a pop a full one
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(write && !pop && count == 2'(STAGE_DEPTH)));
        assert (!(pop && count == 2'd0));
      end
    end

    // Next front for the eligibility flags, with and without a pop. A flit
    // that bypasses in this cycle is left out, because its route comes from
    // the decoder. A refill's tag comes from registers and is counted.
    always_comb begin
      if (count != 2'd0) begin
        flag_valid_keep[v] = 1'b1;
        flag_tag_keep[v]   = entry[0];
      end else begin
        flag_valid_keep[v] = write_land;
        flag_tag_keep[v]   = land_tag;
      end
    end

    always_comb begin
      if (count >= 2'd2) begin
        flag_valid_pop[v] = 1'b1;
        flag_tag_pop[v]   = entry[1];
      end else begin
        flag_valid_pop[v] = count == 2'd1 && write_land;
        flag_tag_pop[v]   = land_tag;
      end
    end

    // next front for the request slot, with both writes
    always_comb begin
      if (count != 2'd0) begin
        slot_valid_keep[v] = 1'b1;
        slot_tag_keep[v]   = entry[0];
      end else begin
        slot_valid_keep[v] = write;
        slot_tag_keep[v]   = write_tag;
      end
    end

    always_comb begin
      if (count >= 2'd2) begin
        slot_valid_pop[v] = 1'b1;
        slot_tag_pop[v]   = entry[1];
      end else begin
        slot_valid_pop[v] = count == 2'd1 && write;
        slot_tag_pop[v]   = write_tag;
      end
    end

    assign stage_count[v] = count;
    assign front_valid[v] = count != 2'd0;
  end

  assign stage_empty = front_valid == '0;

endmodule
