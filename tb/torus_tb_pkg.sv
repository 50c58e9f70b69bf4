// Testbench types and routing rules
package torus_tb_pkg;

  localparam int NUM_VCS = 8;
  localparam int NUM_PORTS = 8;
  localparam int RING_DEPTH = 48;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_PORT = 12'h008;
  localparam logic [11:0] ADDR_COORD = 12'h00C;
  localparam logic [11:0] ADDR_SIZE = 12'h010;
  localparam logic [11:0] ADDR_ROWLIM = 12'h014;
  localparam logic [11:0] ADDR_OUTCFG = 12'h020;
  localparam logic [11:0] ADDR_ERR_OVERFLOW = 12'h040;
  localparam logic [11:0] ADDR_ERR_SEQUENCE = 12'h044;
  localparam logic [11:0] ADDR_ERR_TURNBACK = 12'h048;
  localparam logic [11:0] ADDR_FLITS_IN = 12'h100;
  localparam logic [11:0] ADDR_FLITS_OUT = 12'h104;
  localparam logic [11:0] ADDR_PACKETS_OUT = 12'h108;
  localparam logic [11:0] ADDR_STALLS = 12'h10C;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Counter identifiers of the reference model
  localparam int CNT_OVERFLOW = 0;
  localparam int CNT_SEQUENCE = 1;
  localparam int CNT_TURNBACK = 2;
  localparam int CNT_FLITS_IN = 3;
  localparam int CNT_FLITS_OUT = 11;
  localparam int CNT_PACKETS_OUT = 19;
  localparam int CNT_STALLS = 27;
  localparam int NUM_COUNTERS = 35;

  typedef struct {
    logic [255:0] data;
    logic [2:0]   vc;
    logic         head;
    logic         tail;
  } link_flit_t;

  typedef struct {
    logic [2:0]  port;
    logic [2:0]  vc;
    logic [15:0] header;
  } route_t;

  // Dimension of a torus port, 3 for the host ports
  function automatic int port_dimension(input logic [2:0] port);
    return (port < 3'd6) ? int'(port) / 2 : 3;
  endfunction

  // Whether a hop along a torus port crosses the wraparound link of its dimension
  function automatic logic hop_wraps(input logic [2:0] lookahead, input logic [11:0] coord,
                                     input logic [11:0] size_m1);
    int d;
    int node;
    int size;
    d = int'(lookahead) / 2;
    node = int'(coord[4*d +: 4]);
    size = int'(size_m1[4*d +: 4]) + 1;
    return lookahead[0] ? (node == 0) : (node == size - 1);
  endfunction

  // Lookahead of the next switch, computed at that switch's coordinates
  function automatic logic [2:0] lookahead_at(input int node[3], input int size[3],
                                              input logic [15:0] header);
    int dest[3];
    int distance;
    dest[0] = int'(header[3:0]);
    dest[1] = int'(header[7:4]);
    dest[2] = int'(header[11:8]);
    for (int d = 0; d < 3; d++) begin
      if (dest[d] != node[d]) begin
        distance = ((dest[d] - node[d]) % size[d] + size[d]) % size[d];
        if (2 * distance <= size[d]) return 3'(2 * d);
        return 3'(2 * d + 1);
      end
    end
    return header[12] ? 3'd7 : 3'd6;
  endfunction

  // Output port, output VC and rewritten header of a head flit
  function automatic route_t route_head(input logic [2:0] port, input logic [11:0] coord,
                                        input logic [11:0] size_m1, input logic [2:0] in_vc,
                                        input logic [15:0] header);
    route_t result;
    logic [2:0] lookahead;
    int node[3];
    int size[3];
    int d;
    logic plus;
    logic wrap;
    logic dateline;

    lookahead = header[15:13];
    result.port = lookahead;
    for (int k = 0; k < 3; k++) begin
      node[k] = int'(coord[4*k +: 4]);
      size[k] = int'(size_m1[4*k +: 4]) + 1;
    end

    // Eject to a host port
    if (lookahead >= 3'd6) begin
      result.vc = {in_vc[2:1], 1'b0};
      result.header = header;
      return result;
    end

    // Take one hop along dimension d
    d = int'(lookahead) / 2;
    plus = ~lookahead[0];
    wrap = hop_wraps(lookahead, coord, size_m1);
    if (plus) node[d] = (node[d] + 1) % size[d];
    else node[d] = (node[d] + size[d] - 1) % size[d];

    // Pick the dateline class
    if (d == port_dimension(port)) dateline = in_vc[0] | wrap;
    else dateline = wrap;
    result.vc = {in_vc[2:1], dateline};
    result.header = {lookahead_at(node, size, header), header[12:0]};
    return result;
  endfunction

endpackage
