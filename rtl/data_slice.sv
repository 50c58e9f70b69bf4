// Data slice
module data_slice
  import ingress_pkg::*;
#(
  parameter int SLICE       = 0,
  parameter int STAGE_DEPTH = 3
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic [SLICE_WIDTH-1:0]               link_data,
  output logic [15:0]                          in_header,
  input  logic                                 rewrite_valid,
  input  logic [2:0]                           rewrite_lookahead,
  input  logic [NUM_VC-1:0]                    pick,
  input  logic [NUM_VC-1:0]                    pick_send,
  input  logic                                 stage_bypass_valid,
  input  logic [2:0]                           stage_bypass_vc,
  input  logic [1:0]                           stage_bypass_index,
  input  logic                                 stage_refill_valid,
  input  logic [2:0]                           stage_refill_vc,
  input  logic [1:0]                           stage_refill_index,
  input  logic [NUM_BANK-1:0]                  stage_refill_bank,
  input  logic                                 stage_refill_raw,
  input  logic [11:0]                          cfg_coord,
  input  logic [11:0]                          cfg_size_m1,
  input  logic [NUM_BANK-1:0]                  write_enable,
  input  logic [6:0]                           write_row,
  input  logic [NUM_BANK-1:0]                  read_enable,
  input  logic [6:0]                           read_row,
  output logic [NUM_BANK-1:0]                  sram_write_enable,
  output logic [6:0]                           sram_write_row,
  output logic [SLICE_WIDTH-1:0]               sram_write_data,
  output logic [NUM_BANK-1:0]                  sram_read_enable,
  output logic [6:0]                           sram_read_row,
  input  logic [NUM_BANK-1:0][SLICE_WIDTH-1:0] sram_read_data,
  output logic [SLICE_WIDTH-1:0]               out_data,
  output logic [NUM_VC-1:0][1:0]               staged_count
);

  logic [SLICE_WIDTH-1:0] in_data;
  logic [SLICE_WIDTH-1:0] write_data;
  logic [SLICE_WIDTH-1:0] refill_data;

  // Controls from the column, registered in the slice
  // Every slice keeps its own copy, so that each can be placed beside the
  // logic that it drives. Keep stops synthesis from merging the copies.
  logic [NUM_VC-1:0]      pop_q;
  logic [NUM_VC-1:0]      send_q;
  logic                   bypass_valid_q;
  logic [2:0]             bypass_vc_q;
  logic [1:0]             bypass_index_q;
  logic                   refill_valid_q;
  logic [2:0]             refill_vc_q;
  logic [1:0]             refill_index_q;
  logic [NUM_BANK-1:0]    refill_bank_q;
  logic                   refill_raw_q;
  logic [NUM_BANK-1:0]    write_enable_q;
  logic [6:0]             write_row_q;
  logic [NUM_BANK-1:0]    read_enable_q;
  logic [6:0]             read_row_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_q          <= '0;
      send_q         <= '0;
      bypass_valid_q <= 1'b0;
      refill_valid_q <= 1'b0;
      write_enable_q <= '0;
    end else begin
      pop_q          <= pick;
      send_q         <= pick_send;
      bypass_valid_q <= stage_bypass_valid;
      refill_valid_q <= stage_refill_valid;
      write_enable_q <= write_enable;
    end
  end

  // The read row and enables come reset from the column and load with no logic
  // ahead of the registers, because the refill choice leaves them little time.
  (* keep *)
  always_ff @(posedge clk) begin
    read_enable_q  <= read_enable;
    read_row_q     <= read_row;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bypass_vc_q    <= stage_bypass_vc;
    bypass_index_q <= stage_bypass_index;
    refill_vc_q    <= stage_refill_vc;
    refill_index_q <= stage_refill_index;
    refill_bank_q  <= stage_refill_bank;
    refill_raw_q   <= stage_refill_raw;
    write_row_q    <= write_row;
  end

  // input register beside the pins
  always_ff @(posedge clk) begin
    in_data <= link_data;
  end

  assign in_header = in_data[15:0];

  // write register, with the lookahead of a decoded head in slice 0
  if (SLICE == 0) begin : g_header
    always_ff @(posedge clk) begin
      write_data <= rewrite_valid ? {in_data[SLICE_WIDTH-1:16], rewrite_lookahead, in_data[12:0]} : in_data;
    end
  end else begin : g_payload
    always_ff @(posedge clk) begin
      write_data <= in_data;
    end
  end

  // select the bank of a refill
  always_comb begin
    refill_data = '0;
    for (int b = 0; b < NUM_BANK; b++) begin
      refill_data = refill_data | ({SLICE_WIDTH{refill_bank_q[b]}} & sram_read_data[b]);
    end
  end

  // SRAM ports
  assign sram_write_enable = write_enable_q;
  assign sram_write_row    = write_row_q;
  assign sram_write_data   = write_data;
  assign sram_read_enable  = read_enable_q;
  assign sram_read_row     = read_row_q;

  // check that no refill reads a row written at the same edge
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((read_enable_q & write_enable_q) == '0 || read_row_q != write_row_q);
    end
  end

  // staging entries, front at index 0
  // The slice repeats one cycle later what the column did to its tags: each
  // write names the entry that the column's count gave before its pick, and
  // moves down one if the same VC was popped.
  logic [NUM_VC-1:0][STAGE_DEPTH-1:0][SLICE_WIDTH-1:0] entry;
  logic [NUM_VC-1:0][SLICE_WIDTH-1:0]                  front;
  logic [NUM_VC-1:0][1:0]                              refill_targets;
  logic                                                raw_valid;
  logic [2:0]                                          raw_vc;
  logic [1:0]                                          raw_index;
  logic [2:0]                                          raw_lookahead;

  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    logic [1:0] bypass_target;
    logic [1:0] refill_target;
    logic       bypass_here;
    logic       refill_here;
    logic [1:0] count;

    assign bypass_here   = bypass_valid_q && bypass_vc_q == 3'(v);
    assign refill_here   = refill_valid_q && refill_vc_q == 3'(v);
    assign bypass_target = pop_q[v] ? bypass_index_q - 2'd1 : bypass_index_q;
    assign refill_target = pop_q[v] ? refill_index_q - 2'd1 : refill_index_q;

    for (genvar k = 0; k < STAGE_DEPTH; k++) begin : g_entry
      logic                   gated_clk;
      logic                   load_bypass;
      logic                   load_refill;
      logic [SLICE_WIDTH-1:0] shift_data;
      logic [SLICE_WIDTH-1:0] data;

      assign load_bypass = bypass_here && bypass_target == 2'(k);
      assign load_refill = refill_here && refill_target == 2'(k);

      if (k < STAGE_DEPTH - 1) begin : g_shift
        assign shift_data = entry[v][k+1];
      end else begin : g_last
        assign shift_data = entry[v][k];
      end

      // The gate opens from this slice's registers only.
      clock_gate u_gate (
        .clk         (clk),
        .enable      (pop_q[v] || load_bypass || load_refill),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (load_bypass) begin
          data <= write_data;
        end else if (load_refill) begin
          data <= refill_data;
        end else begin
          data <= shift_data;
        end
      end

      // keep the lookahead apart in slice 0, where a raw head's is replaced
      // The replacement lands in the entry that holds the head after this
      // cycle's shift. Its bits load without the gate, so that the other bits
      // need no hold path.
      if (SLICE == 0) begin : g_head
        logic       rewrite;
        logic [2:0] lookahead;

        assign rewrite = raw_valid && raw_vc == 3'(v) && raw_index == (pop_q[v] ? 2'(k + 1) : 2'(k));

        always_ff @(posedge clk) begin
          if (load_bypass) begin
            lookahead <= write_data[15:13];
          end else if (load_refill) begin
            lookahead <= refill_data[15:13];
          end else if (rewrite) begin
            lookahead <= raw_lookahead;
          end else if (pop_q[v]) begin
            lookahead <= shift_data[15:13];
          end
        end

        assign entry[v][k] = {data[SLICE_WIDTH-1:16], lookahead, data[12:0]};
      end else begin : g_payload
        assign entry[v][k] = data;
      end
    end

    // count the entries, for the check against the column
    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 2'd0;
      end else begin
        count <= count + 2'(bypass_here) + 2'(refill_here) - 2'(pop_q[v]);
      end
    end

    assign staged_count[v]   = count;
    assign front[v]          = entry[v][0];
    assign refill_targets[v] = refill_target;
  end

  // decode a raw head in the cycle after it lands, in slice 0
  // A head written to its ring while ENABLE was low lands with the lookahead
  // that it arrived with, and the SRAM read leaves no time to decode it on the
  // way. The column formed its output VC at its own landing, a cycle earlier,
  // from the routing copies of that cycle, so the decoder reads copies held
  // two cycles behind. Its result replaces the entry's lookahead, or goes to
  // the output register if the head is sent in this cycle.
  if (SLICE == 0) begin : g_raw
    logic [15:0] header;
    logic [11:0] land_coord;
    logic [11:0] land_size_m1;
    logic [11:0] decode_coord;
    logic [11:0] decode_size_m1;

    always_ff @(posedge clk) begin
      if (rst) begin
        raw_valid <= 1'b0;
      end else begin
        raw_valid <= refill_valid_q && refill_raw_q;
      end
    end

    always_ff @(posedge clk) begin
      raw_vc         <= refill_vc_q;
      raw_index      <= refill_targets[refill_vc_q];
      header         <= refill_data[15:0];
      land_coord     <= cfg_coord;
      land_size_m1   <= cfg_size_m1;
      decode_coord   <= land_coord;
      decode_size_m1 <= land_size_m1;
    end

    route_decode u_decode_raw (
      .header         (header),
      .cfg_coord      (decode_coord),
      .cfg_size_m1    (decode_size_m1),
      .next_lookahead (raw_lookahead)
    );
  end else begin : g_no_raw
    assign raw_valid     = 1'b0;
    assign raw_vc        = 3'd0;
    assign raw_index     = 2'd0;
    assign raw_lookahead = 3'd0;
  end

  // output register, zero without a flit
  logic [SLICE_WIDTH-1:0] out_next;

  always_comb begin
    out_next = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      out_next = out_next | ({SLICE_WIDTH{send_q[v]}} & front[v]);
    end
  end

  if (SLICE == 0) begin : g_out_head
    logic raw_sent;

    assign raw_sent = raw_valid && raw_index == 2'd0 && send_q[raw_vc];

    always_ff @(posedge clk) begin
      out_data <= raw_sent ? {out_next[SLICE_WIDTH-1:16], raw_lookahead, out_next[12:0]} : out_next;
    end
  end else begin : g_out
    always_ff @(posedge clk) begin
      out_data <= out_next;
    end
  end

endmodule
