// Logic added by the wraparound ECO
//
// Each module is mapped on its own and placed beside the netlist of the 1.0625 GHz revision.
// Inputs ending in _n come from a register's QN pin. Inputs named old_* are the nets that
// drove a register's D pin before the patch.

// Ports onto a missing wraparound link, and this port's own number
module wrap_ports (
  input  [11:0] coord_n,
  input  [11:0] size_n,
  input  [2:0]  wrap_n,
  input  [7:0]  select_n,
  output [5:0]  port_missing,
  output [2:0]  own_port
);

  wire [11:0] coord = ~coord_n;
  wire [11:0] size = ~size_n;
  wire [7:0]  select = ~select_n;

  genvar d;
  generate
    for (d = 0; d < 3; d = d + 1) begin : g_dim
      assign port_missing[2*d]   = wrap_n[d] & (coord[4*d+:4] == size[4*d+:4]);
      assign port_missing[2*d+1] = wrap_n[d] & (coord[4*d+:4] == 4'd0);
    end
  endgenerate

  assign own_port[0] = select[1] | select[3] | select[5] | select[7];
  assign own_port[1] = select[2] | select[3] | select[6] | select[7];
  assign own_port[2] = select[4] | select[5] | select[6] | select[7];

endmodule

// Lookahead of a head in D, with a missing link turned into a turn-back
// The output replaces the register's QN net for every load but the scan chain.
module wrap_lookahead_decode (
  input  [2:0] lookahead_n,
  input        head_n,
  input        enable_n,
  input  [5:0] port_missing,
  input  [2:0] own_port,
  output [2:0] lookahead_new_n
);

  wire [2:0] lookahead = ~lookahead_n;
  wire [7:0] missing = {2'b00, port_missing};
  wire       barred = ~head_n & ~enable_n & missing[lookahead];

  assign lookahead_new_n = ~(barred ? own_port : lookahead);

endmodule

// Lookahead of a refilled head, checked again as it lands
module wrap_lookahead_land (
  input  [2:0] lookahead_n,
  input        head_n,
  input  [5:0] port_missing,
  input  [2:0] own_port,
  output [2:0] lookahead_new_n
);

  wire [2:0] lookahead = ~lookahead_n;
  wire [7:0] missing = {2'b00, port_missing};
  wire       barred = ~head_n & missing[lookahead];

  assign lookahead_new_n = ~(barred ? own_port : lookahead);

endmodule

// Direction bit of a decoded lookahead in a dimension without wraparound
// When valid is high, old_lookahead holds the decoder's result, and its dimension is the
// first one in which the destination differs from the next node. The old result arrives
// late, so each dimension's bit is formed first and the old result only selects.
module wrap_direction (
  input         valid,
  input  [2:0]  old_lookahead,
  input  [2:0]  lookahead_n,
  input  [11:0] destination_n,
  input  [11:0] coord_n,
  input  [11:0] size_n,
  input  [2:0]  wrap_n,
  output        direction
);

  wire [11:0] coord = ~coord_n;
  wire [11:0] size = ~size_n;
  wire [11:0] destination = ~destination_n;
  wire [1:0]  hop_dimension = ~lookahead_n[2:1];
  wire        hop_minus = ~lookahead_n[0];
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

      assign minus[d] = ~(destination[4*d+:4] > next_node);
    end
  endgenerate

  // select the decoded dimension
  wire [1:0] dimension = old_lookahead[2:1];
  wire       line = (dimension == 2'd0 & wrap_n[0]) | (dimension == 2'd1 & wrap_n[1]) | (dimension == 2'd2 & wrap_n[2]);
  wire       chosen = dimension == 2'd0 ? minus[0] : dimension == 2'd1 ? minus[1] : minus[2];

  assign direction = (valid & line) ? chosen : old_lookahead[0];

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
