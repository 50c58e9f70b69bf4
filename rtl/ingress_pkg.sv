// Ingress constants
package ingress_pkg;

  localparam int NUM_VC     = 8;
  localparam int NUM_PORT   = 8;
  localparam int NUM_OVC    = NUM_PORT * NUM_VC;
  localparam int FLIT_WIDTH = 256;
  localparam int RING_DEPTH = 48;
  localparam int NUM_BANK   = 3;
  localparam int NUM_SLICE  = 4;

endpackage
