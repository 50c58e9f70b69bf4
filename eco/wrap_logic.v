// Logic added by the wraparound ECO
//
// Each module is mapped on its own and placed beside the netlist of the 1.0625 GHz revision.
// Inputs ending in _n come from a register's QN pin. Inputs named old_* or late are nets that
// drove a register's D pin, or the loads of a net, before the patch.

// Ports onto a missing wraparound link, from the routing copies beside the decoders
module wrap_missing (
  input  [11:0] coord_n,
  input  [11:0] size_n,
  input  [2:0]  wrap_n,
  output [5:0]  missing
);

  wire [11:0] coord = ~coord_n;
  wire [11:0] size = ~size_n;

  genvar d;
  generate
    for (d = 0; d < 3; d = d + 1) begin : g_dim
      assign missing[2*d]   = wrap_n[d] & (coord[4*d+:4] == size[4*d+:4]);
      assign missing[2*d+1] = wrap_n[d] & (coord[4*d+:4] == 4'd0);
    end
  endgenerate

endmodule

// This port's own number, from the one-hot port copy
module wrap_own (
  input  [7:1] select_n,
  output [2:0] own
);

  wire [7:1] select = ~select_n;

  assign own[0] = select[1] | select[3] | select[5] | select[7];
  assign own[1] = select[2] | select[3] | select[6] | select[7];
  assign own[2] = select[4] | select[5] | select[6] | select[7];

endmodule

// Lookahead of slice 0 as it is registered, with a missing link turned into a turn-back
module wrap_capture (
  input  [2:0] lookahead,
  input        head,
  input        enable_next,
  input  [5:0] missing,
  input  [2:0] own,
  output [2:0] lookahead_new
);

  wire [7:0] missing_at = {2'b00, missing};
  wire       barred = head & enable_next & missing_at[lookahead];

  assign lookahead_new = barred ? own : lookahead;

endmodule

// Raw head at one ring's read slot onto a missing link
module wrap_read (
  input        head,
  input        raw,
  input  [2:0] port,
  input  [5:0] missing,
  output       barred
);

  wire [7:0] missing_at = {2'b00, missing};

  assign barred = head & raw & missing_at[port];

endmodule

// One read signal of a ring whose select synthesis left in two halves, below and above
// entry 32. Each half is low while the read slot is in the other one.
module wrap_join (
  input  low,
  input  high,
  output joined
);

  assign joined = low | high;

endmodule

// Merge terms of the refill's lookahead: b | (a & port) is this port's own number for a
// barred head and the released lookahead otherwise, and b is low in a reset, where the
// released lookahead is low too. The VC is selected by the one-hot refill pick, which
// arrives ahead of its encoded number; with no pick, as with a pick of VC 0, the refill's
// VC number is 0.
module wrap_read_select (
  input  [7:1] pick,
  input  [7:0] barred,
  input  [2:0] own,
  input        reset_n,
  output       a,
  output [2:0] b
);

  wire selected = (|(pick & barred[7:1])) | (~|pick & barred[0]);

  assign a = ~selected;
  assign b = {3{selected & reset_n}} & own;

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
// The decoder's own result (old0) arrives late. The decoder's compares of the destination
// with the next node (differs and below, found in the netlist) pick the first dimension that
// differs; where it has no wraparound, the direction is - when the destination is below the
// next node. old0 passes one gate: direction = b | (a & old0).
module wrap_direction (
  input        valid,
  input  [2:1] lookahead_n,
  input  [2:0] differs,
  input  [2:0] below,
  input  [2:0] wrap_n,
  output       a,
  output       b
);

  wire eject = ~lookahead_n[2] & ~lookahead_n[1];
  wire line = differs[0] ? wrap_n[0] : differs[1] ? wrap_n[1] : differs[2] ? wrap_n[2] : 1'b0;
  wire chosen = differs[0] ? below[0] : differs[1] ? below[1] : below[2];
  wire select = valid & ~eject & line;

  assign a = ~select;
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

// Next state of a copy of WRAP in slice 0, from the copy ahead of it
module wrap_land (
  input  [2:0] wrap_n,
  output [2:0] wrap
);

  assign wrap = ~wrap_n;

endmodule

// One-hot VC and entry index of a write into slice 0's staging entries
module wrap_slot_select (
  input        valid_n,
  input  [2:0] vc_n,
  input  [1:0] index_n,
  output [7:0] vc_hit,
  output [3:0] index_hit
);

  assign vc_hit    = {8{~valid_n}} & (8'd1 << ~vc_n);
  assign index_hit = 4'd1 << ~index_n;

endmodule

// Next direction bit of a staging entry in slice 0
// A write names the entry that the column's count gave, one lower when the VC pops. A bypass
// or refill load of the entry goes ahead of the raw head's rewrite, as in the RTL.
module wrap_entry (
  input  pop_n,
  input  raw_hit,
  input  raw_now,
  input  raw_next,
  input  bypass_hit,
  input  bypass_now,
  input  bypass_next,
  input  refill_hit,
  input  refill_now,
  input  refill_next,
  input  merged,
  input  old,
  output y
);

  wire rewrite = raw_hit & (pop_n ? raw_now : raw_next);
  wire bypass  = bypass_hit & (pop_n ? bypass_now : bypass_next);
  wire refill  = refill_hit & (pop_n ? refill_now : refill_next);

  assign y = (rewrite & ~bypass & ~refill) ? merged : old;

endmodule
