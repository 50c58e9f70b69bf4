// Logic added by the wraparound ECO
//
// Each module is mapped on its own and placed beside the netlist of the 1.0625 GHz revision.
// Inputs ending in _n come from a register's QN pin. Inputs named old_* or late are nets that
// drove a register's D pin or a register's loads before the patch.

// Ports onto a missing wraparound link, from the register file's next state
module wrap_missing (
  input  [11:0] coord,
  input  [11:0] size,
  input  [2:0]  wrap,
  output [5:0]  missing
);

  genvar d;
  generate
    for (d = 0; d < 3; d = d + 1) begin : g_dim
      assign missing[2*d]   = ~wrap[d] & (coord[4*d+:4] == size[4*d+:4]);
      assign missing[2*d+1] = ~wrap[d] & (coord[4*d+:4] == 4'd0);
    end
  endgenerate

endmodule

// Lookahead of slice 0 as it is registered, with a missing link turned into a turn-back
module wrap_capture (
  input  [2:0] lookahead,
  input        head,
  input        enable_next,
  input  [5:0] missing_n,
  input  [2:0] own_n,
  output [2:0] lookahead_new
);

  wire [7:0] missing = {2'b00, ~missing_n};
  wire       barred = head & enable_next & missing[lookahead];

  assign lookahead_new = barred ? ~own_n : lookahead;

endmodule

// Refilled head onto a missing link, as it is read from its ring
module wrap_barred (
  input        head,
  input  [2:0] port,
  input  [5:0] missing_n,
  output       barred
);

  wire [7:0] missing = {2'b00, ~missing_n};

  assign barred = head & missing[port];

endmodule

// Terms of the landing lookahead that come from registers
// The landing lookahead's QN is b | (barred_n & port_n), so only one gate follows flight_port.
module wrap_land_terms (
  input        barred_n,
  input  [2:0] own_n,
  output [2:0] b
);

  assign b = {3{~barred_n}} & own_n;

endmodule

// Last gate in front of a late net
module wrap_merge (
  input  a,
  input  late,
  input  b,
  output y
);

  assign y = b | (a & late);

endmodule

// Direction bit of a decoded lookahead in a dimension without wraparound
// The decoder's own result (old0) arrives late, so the dimension that the decoder picks is
// formed here again from the destination and the next node, and old0 passes one gate:
// direction = b | (a & old0).
module wrap_direction (
  input         valid,
  input  [2:0]  lookahead_n,
  input  [11:0] destination_n,
  input  [11:0] coord_n,
  input  [11:0] size_n,
  input  [2:0]  wrap_n,
  output        a,
  output        b
);

  wire [11:0] coord = ~coord_n;
  wire [11:0] size = ~size_n;
  wire [11:0] destination = ~destination_n;
  wire [2:0]  lookahead = ~lookahead_n;
  wire        eject = lookahead[2] & lookahead[1];
  wire [1:0]  hop_dimension = lookahead[2:1];
  wire        hop_minus = lookahead[0];
  wire [2:0]  differs;
  wire [2:0]  minus;

  // compare the destination with the next node in each dimension
  genvar d;
  generate
    for (d = 0; d < 3; d = d + 1) begin : g_dim
      wire [3:0] node = coord[4*d+:4];
      wire [3:0] last = size[4*d+:4];
      wire       crossing = hop_minus ? (node == 4'd0) : (node == last);
      wire [3:0] step = hop_minus ? (crossing ? last : node - 4'd1) : (crossing ? 4'd0 : node + 4'd1);
      wire [3:0] next_node = (hop_dimension == d) ? step : node;

      assign differs[d] = destination[4*d+:4] != next_node;
      assign minus[d]   = ~(destination[4*d+:4] > next_node);
    end
  endgenerate

  // pick the first dimension that differs
  wire line = differs[0] ? wrap_n[0] : differs[1] ? wrap_n[1] : differs[2] ? wrap_n[2] : 1'b0;
  wire chosen = differs[0] ? minus[0] : differs[1] ? minus[1] : minus[2];
  wire select = valid & ~eject & line;

  assign a = ~select | chosen;
  assign b = select & chosen;

endmodule

// Register file: WRAP, its read data, its error answer and its next state
module wrap_csr (
  input        req_n,
  input        ack_n,
  input        write_n,
  input  [9:0] write_addr_n,
  input  [9:0] read_addr_n,
  input  [2:0] wdata_n,
  input        wstrb_n,
  input        enable_n,
  input        reset_n,
  input  [2:0] wrap_n,
  input  [2:0] old_rdata,
  input        old_error,
  output [2:0] rdata,
  output       error,
  output [2:0] wrap_next
);

  wire       write = ~write_n;
  wire [9:0] word = write ? ~write_addr_n : ~read_addr_n;
  wire       hit = word == 10'h006;
  wire       enable = ~enable_n;
  wire       set = ~req_n & ack_n & write & hit & ~enable & ~wstrb_n;

  assign rdata = old_rdata | ({3{hit}} & ~wrap_n);
  assign error = hit ? (write & enable) : old_error;
  assign wrap_next = ~reset_n ? 3'b111 : (set ? ~wdata_n : ~wrap_n);

endmodule

// Copy of WRAP beside the decoders
module wrap_copy (
  input        reset_n,
  input  [2:0] wrap_next,
  output [2:0] copy_next
);

  assign copy_next = {3{~reset_n}} | wrap_next;

endmodule
