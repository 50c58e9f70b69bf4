// Dateline class of a hop
module route_class (
  input  logic [2:0]  lookahead,
  input  logic        dateline_in,
  input  logic [7:0]  port_select,
  input  logic [11:0] cfg_coord,
  input  logic [11:0] cfg_size_m1,
  output logic        dateline,
  output logic        turn_back
);

  logic       eject;
  logic [1:0] hop_dim;
  logic       hop_minus;
  logic [3:0] hop_coord;
  logic [3:0] hop_size_m1;
  logic       wrap;
  logic       same_dim;

  assign eject     = lookahead[2] & lookahead[1];
  assign hop_dim   = lookahead[2:1];
  assign hop_minus = lookahead[0];

  // select the hop dimension
  always_comb begin
    case (hop_dim)
      2'd0: begin
        hop_coord   = cfg_coord[3:0];
        hop_size_m1 = cfg_size_m1[3:0];
      end
      2'd1: begin
        hop_coord   = cfg_coord[7:4];
        hop_size_m1 = cfg_size_m1[7:4];
      end
      default: begin
        hop_coord   = cfg_coord[11:8];
        hop_size_m1 = cfg_size_m1[11:8];
      end
    endcase
  end

  // cross the wraparound link
  assign wrap = hop_minus ? (hop_coord == 4'd0) : (hop_coord == hop_size_m1);

  // choose the dateline class
  // port_select is the one-hot port number. An ejecting hop takes class 0 before
  // same_dim is looked at, so the host ports need no exception here.
  assign same_dim = port_select[{hop_dim, 1'b0}] || port_select[{hop_dim, 1'b1}];

  always_comb begin
    if (eject) begin
      dateline = 1'b0;
    end else if (same_dim) begin
      dateline = dateline_in | wrap;
    end else begin
      dateline = wrap;
    end
  end

  assign turn_back = port_select[lookahead];

endmodule
