// Ingress constants
package ingress_pkg;

  localparam int NUM_VC     = 8;
  localparam int NUM_PORT   = 8;
  localparam int NUM_OVC    = NUM_PORT * NUM_VC;
  localparam int FLIT_WIDTH = 256;
  localparam int RING_DEPTH = 48;
  localparam int NUM_BANK   = 3;
  localparam int NUM_SLICE  = 4;
  localparam int SLICE_WIDTH = FLIT_WIDTH / NUM_SLICE;

  // Staging tag {drop, tail, head, port, dateline}. The output VC of a flit is
  // {its input VC's class, dateline}, so the tag carries only the dateline bit.
  localparam int TAG_WIDTH  = 7;
  localparam int TAG_DROP   = 6;
  localparam int TAG_TAIL   = 5;
  localparam int TAG_HEAD   = 4;
  localparam int TAG_PORT   = 1;
  localparam int TAG_DL     = 0;

  // Route of a head {drop, port, dateline}
  localparam int ROUTE_WIDTH = 5;

endpackage
