// Route decode
module route_decode (
  input  logic [15:0] header,
  input  logic [11:0] cfg_coord,
  input  logic [11:0] cfg_size_m1,
  output logic [2:0]  next_lookahead
);

  logic [2:0]      lookahead;
  logic            eject;
  logic [1:0]      hop_dim;
  logic            hop_minus;
  logic [3:0]      hop_coord;
  logic [3:0]      hop_size_m1;
  logic            wrap;
  logic [3:0]      moved_coord;
  logic [2:0][3:0] next_node;
  logic [2:0][3:0] dest;
  logic [2:0]      differs;
  logic [2:0]      go_plus;

  assign lookahead = header[15:13];
  assign eject     = lookahead[2] & lookahead[1];
  assign hop_dim   = lookahead[2:1];
  assign hop_minus = lookahead[0];
  assign dest[0]   = header[3:0];
  assign dest[1]   = header[7:4];
  assign dest[2]   = header[11:8];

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

  // move one step along the hop
  assign wrap = hop_minus ? (hop_coord == 4'd0) : (hop_coord == hop_size_m1);

  always_comb begin
    if (hop_minus) begin
      moved_coord = wrap ? hop_size_m1 : hop_coord - 4'd1;
    end else begin
      moved_coord = wrap ? 4'd0 : hop_coord + 4'd1;
    end
  end

  // compare the destination with the next node
  for (genvar d = 0; d < 3; d++) begin : g_dim
    logic [4:0] size;
    logic [4:0] distance;
    logic [5:0] twice;

    assign next_node[d] = (!eject && hop_dim == 2'(d)) ? moved_coord : cfg_coord[4*d+:4];
    assign differs[d]   = dest[d] != next_node[d];
    assign size         = {1'b0, cfg_size_m1[4*d+:4]} + 5'd1;

    always_comb begin
      if (dest[d] >= next_node[d]) begin
        distance = {1'b0, dest[d]} - {1'b0, next_node[d]};
      end else begin
        distance = {1'b0, dest[d]} - {1'b0, next_node[d]} + size;
      end
    end

    assign twice      = {distance, 1'b0};
    assign go_plus[d] = twice <= {1'b0, size};
  end

  // pick the next lookahead in dimension order
  always_comb begin
    if (eject) begin
      next_lookahead = lookahead;
    end else if (differs[0]) begin
      next_lookahead = {2'd0, !go_plus[0]};
    end else if (differs[1]) begin
      next_lookahead = {2'd1, !go_plus[1]};
    end else if (differs[2]) begin
      next_lookahead = {2'd2, !go_plus[2]};
    end else begin
      next_lookahead = {2'd3, header[12]};
    end
  end

endmodule
