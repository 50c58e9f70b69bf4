// Dateline VC ingress port
module torus_ingress
  import ingress_pkg::*;
#(
  parameter int STAGE_DEPTH = 2
) (
  input  logic         link_flit_valid,
  input  logic [2:0]   link_flit_vc,
  input  logic         link_flit_head,
  input  logic         link_flit_tail,
  input  logic [255:0] link_flit_data,
  output logic         link_credit_valid,
  output logic [2:0]   link_credit_vc,
  output logic         link_ready,
  output logic         xbar_flit_valid,
  output logic [2:0]   xbar_flit_port,
  output logic [2:0]   xbar_flit_vc,
  output logic         xbar_flit_head,
  output logic         xbar_flit_tail,
  output logic         xbar_flit_release,
  output logic [255:0] xbar_flit_data,
  output logic [7:0]   xbar_req_valid,
  output logic [23:0]  xbar_req_port,
  output logic [23:0]  xbar_req_vc,
  output logic         xbar_port_up,
  output logic         xbar_release_valid,
  output logic [2:0]   xbar_release_port,
  output logic [2:0]   xbar_release_vc,
  input  logic [7:0]   bcast_credit_valid,
  input  logic [23:0]  bcast_credit_vc,
  input  logic [63:0]  bcast_vc_busy,
  input  logic [191:0] bcast_vc_owner,
  input  logic [63:0]  bcast_vc_wanted,
  input  logic [7:0]   bcast_port_credit_valid,
  input  logic [23:0]  bcast_port_credit_port,
  input  logic         axi_awvalid,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  output logic         axi_awready,
  input  logic         axi_wvalid,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_wready,
  output logic         axi_bvalid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_bready,
  input  logic         axi_arvalid,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_arready,
  output logic         axi_rvalid,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         axi_rready,
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic [3:0]                    reset_stage;
  logic                          port_live;
  logic                          rst_rx;
  logic                          rst_buffer;
  logic                          rst_stage;
  logic                          rst_alloc;
  logic                          rst_tx;
  logic                          rst_csr;
  logic                          rst_top;

  logic                          req;
  logic                          req_write;
  logic [11:2]                   req_addr;
  logic [31:0]                   req_wdata;
  logic [1:0]                    req_wstrb;
  logic [34:0]                   req_clear;
  logic                          req_set_port;
  logic                          req_set_coord;
  logic                          req_set_size;
  logic                          req_set_outcfg;
  logic                          ack;
  logic [31:0]                   ack_rdata;
  logic                          ack_err;

  logic                          cfg_enable;
  logic                          cfg_enable_next;
  logic                          cfg_locked;
  logic [2:0]                    cfg_port;
  logic [11:0]                   cfg_coord;
  logic [11:0]                   cfg_size_m1;
  logic [3:0]                    cfg_rowlim;
  logic [47:0]                   cfg_vc_depth;
  logic [31:0]                   cfg_xp_depth;

  logic                          d_valid;
  logic                          d_keep;
  logic [2:0]                    d_vc;
  logic                          d_head;
  logic                          d_tail;
  logic [FLIT_WIDTH-1:0]         d_data;
  logic                          ev_err_overflow;
  logic                          ev_err_sequence;
  logic                          ev_err_turnback;

  logic                          bypass_valid_keep;
  logic                          bypass_valid_pop;
  logic [2:0]                    bypass_vc;
  logic                          bypass_head;
  logic                          bypass_tail;
  logic                          bypass_drop;
  logic [2:0]                    bypass_port;
  logic [2:0]                    bypass_out_vc;
  logic [FLIT_WIDTH-1:0]         bypass_data;
  logic                          refill_valid;
  logic [2:0]                    refill_vc;
  logic                          refill_head;
  logic                          refill_tail;
  logic                          refill_drop;
  logic [2:0]                    refill_port;
  logic [2:0]                    refill_out_vc;
  logic [FLIT_WIDTH-1:0]         refill_data;
  logic                          buffer_empty;

  logic [NUM_VC-1:0][1:0]        stage_count;
  logic [NUM_VC-1:0]             front_valid;
  logic [NUM_VC-1:0]             front_head;
  logic [NUM_VC-1:0]             front_tail;
  logic [NUM_VC-1:0]             front_drop;
  logic [NUM_VC-1:0]             front_mature;
  logic [NUM_VC-1:0][7:0]        front_port_oh;
  logic [NUM_VC-1:0][7:0]        front_vc_oh;
  logic [NUM_VC-1:0][FLIT_WIDTH-1:0] front_data;
  logic [NUM_VC-1:0]             next_valid_keep;
  logic [NUM_VC-1:0]             next_head_keep;
  logic [NUM_VC-1:0]             next_drop_keep;
  logic [NUM_VC-1:0][7:0]        next_port_oh_keep;
  logic [NUM_VC-1:0][7:0]        next_vc_oh_keep;
  logic [NUM_VC-1:0]             next_valid_pop;
  logic [NUM_VC-1:0]             next_head_pop;
  logic [NUM_VC-1:0]             next_drop_pop;
  logic [NUM_VC-1:0][7:0]        next_port_oh_pop;
  logic [NUM_VC-1:0][7:0]        next_vc_oh_pop;
  logic                          stage_empty;

  logic [NUM_VC-1:0]             pick;
  logic                          pick_valid;
  logic                          pick_hold;
  logic [2:0]                    pick_vc;
  logic                          pick_release;
  logic [NUM_VC-1:0]             ev_stall;
  logic [2:0]                    out_input_vc;
  logic                          st_empty;

  // core reset pipeline
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_stage <= 4'd0;
    end else begin
      reset_stage <= {reset_stage[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk_core) begin
    link_ready   <= rst_core_n && reset_stage[3];
    xbar_port_up <= rst_core_n && reset_stage[3];
  end

  // The port-facing valids stay low until the interior reset has ended, so a
  // reset of a single edge cannot let out a flit that the flush then orphans.
  assign port_live = rst_core_n && reset_stage[3];

  // Each unit takes its own copy of the interior reset, so the tree is one
  // flop deep and every unit is out of reset two edges before link_ready rises.
  always_ff @(posedge clk_core) begin
    rst_rx     <= !reset_stage[1];
    rst_buffer <= !reset_stage[1];
    rst_stage  <= !reset_stage[1];
    rst_alloc  <= !reset_stage[1];
    rst_tx     <= !reset_stage[1];
    rst_csr    <= !reset_stage[1];
    rst_top    <= !reset_stage[1];
  end

  // register file and AXI slave
  csr_block u_csr (
    .clk_core        (clk_core),
    .rst             (rst_csr),
    .scan_en         (scan_en),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .req_clear       (req_clear),
    .req_set_port    (req_set_port),
    .req_set_coord   (req_set_coord),
    .req_set_size    (req_set_size),
    .req_set_outcfg  (req_set_outcfg),
    .st_empty        (st_empty),
    .ev_in_valid     (d_valid),
    .ev_in_vc        (d_vc),
    .ev_out_valid    (xbar_flit_valid),
    .ev_out_vc       (out_input_vc),
    .ev_out_tail     (xbar_flit_tail),
    .ev_stall        (ev_stall),
    .ev_err_overflow (ev_err_overflow),
    .ev_err_sequence (ev_err_sequence),
    .ev_err_turnback (ev_err_turnback),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_err         (ack_err),
    .cfg_enable      (cfg_enable),
    .cfg_enable_next (cfg_enable_next),
    .cfg_locked      (cfg_locked),
    .cfg_port        (cfg_port),
    .cfg_coord       (cfg_coord),
    .cfg_size_m1     (cfg_size_m1),
    .cfg_rowlim      (cfg_rowlim),
    .cfg_vc_depth    (cfg_vc_depth),
    .cfg_xp_depth    (cfg_xp_depth)
  );

  axi_lite_slave u_axi (
    .clk_axi        (clk_axi),
    .rst_axi_n      (rst_axi_n),
    .scan_en        (scan_en),
    .axi_awvalid    (axi_awvalid),
    .axi_awaddr     (axi_awaddr),
    .axi_awprot     (axi_awprot),
    .axi_awready    (axi_awready),
    .axi_wvalid     (axi_wvalid),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wready     (axi_wready),
    .axi_bvalid     (axi_bvalid),
    .axi_bresp      (axi_bresp),
    .axi_bready     (axi_bready),
    .axi_arvalid    (axi_arvalid),
    .axi_araddr     (axi_araddr),
    .axi_arprot     (axi_arprot),
    .axi_arready    (axi_arready),
    .axi_rvalid     (axi_rvalid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rready     (axi_rready),
    .core_up        (link_ready),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .req_clear      (req_clear),
    .req_set_port   (req_set_port),
    .req_set_coord  (req_set_coord),
    .req_set_size   (req_set_size),
    .req_set_outcfg (req_set_outcfg),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_err        (ack_err)
  );

  // stage I and sideband checks
  link_rx u_rx (
    .clk               (clk_core),
    .rst               (rst_rx),
    .port_live         (port_live),
    .link_ready        (link_ready),
    .link_flit_valid   (link_flit_valid),
    .link_flit_vc      (link_flit_vc),
    .link_flit_head    (link_flit_head),
    .link_flit_tail    (link_flit_tail),
    .link_flit_data    (link_flit_data),
    .pick              (pick),
    .pick_valid        (pick_valid),
    .pick_vc           (pick_vc),
    .pick_hold         (pick_hold),
    .link_credit_valid (link_credit_valid),
    .link_credit_vc    (link_credit_vc),
    .d_valid           (d_valid),
    .d_keep            (d_keep),
    .d_vc              (d_vc),
    .d_head            (d_head),
    .d_tail            (d_tail),
    .d_data            (d_data),
    .ev_err_overflow   (ev_err_overflow),
    .ev_err_sequence   (ev_err_sequence)
  );

  // rings and refill
  flit_buffer #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_buffer (
    .clk               (clk_core),
    .rst               (rst_buffer),
    .cfg_enable        (cfg_enable),
    .cfg_port          (cfg_port),
    .cfg_coord         (cfg_coord),
    .cfg_size_m1       (cfg_size_m1),
    .d_keep            (d_keep),
    .d_vc              (d_vc),
    .d_head            (d_head),
    .d_tail            (d_tail),
    .d_data            (d_data),
    .pick              (pick),
    .pick_valid        (pick_valid),
    .stage_count       (stage_count),
    .bypass_valid_keep (bypass_valid_keep),
    .bypass_valid_pop  (bypass_valid_pop),
    .bypass_vc         (bypass_vc),
    .bypass_head       (bypass_head),
    .bypass_tail       (bypass_tail),
    .bypass_drop       (bypass_drop),
    .bypass_port       (bypass_port),
    .bypass_out_vc     (bypass_out_vc),
    .bypass_data       (bypass_data),
    .refill_valid      (refill_valid),
    .refill_vc         (refill_vc),
    .refill_head       (refill_head),
    .refill_tail       (refill_tail),
    .refill_drop       (refill_drop),
    .refill_port       (refill_port),
    .refill_out_vc     (refill_out_vc),
    .refill_data       (refill_data),
    .buffer_empty      (buffer_empty)
  );

  // head staging
  head_staging #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_staging (
    .clk               (clk_core),
    .rst               (rst_stage),
    .scan_en           (scan_en),
    .pick              (pick),
    .bypass_valid_keep (bypass_valid_keep),
    .bypass_valid_pop  (bypass_valid_pop),
    .bypass_vc         (bypass_vc),
    .bypass_head       (bypass_head),
    .bypass_tail       (bypass_tail),
    .bypass_drop       (bypass_drop),
    .bypass_port       (bypass_port),
    .bypass_out_vc     (bypass_out_vc),
    .bypass_data       (bypass_data),
    .refill_valid      (refill_valid),
    .refill_vc         (refill_vc),
    .refill_head       (refill_head),
    .refill_tail       (refill_tail),
    .refill_drop       (refill_drop),
    .refill_port       (refill_port),
    .refill_out_vc     (refill_out_vc),
    .refill_data       (refill_data),
    .stage_count       (stage_count),
    .front_valid       (front_valid),
    .front_head        (front_head),
    .front_tail        (front_tail),
    .front_drop        (front_drop),
    .front_mature      (front_mature),
    .front_port_oh     (front_port_oh),
    .front_vc_oh       (front_vc_oh),
    .front_data        (front_data),
    .next_valid_keep   (next_valid_keep),
    .next_head_keep    (next_head_keep),
    .next_drop_keep    (next_drop_keep),
    .next_port_oh_keep (next_port_oh_keep),
    .next_vc_oh_keep   (next_vc_oh_keep),
    .next_valid_pop    (next_valid_pop),
    .next_head_pop     (next_head_pop),
    .next_drop_pop     (next_drop_pop),
    .next_port_oh_pop  (next_port_oh_pop),
    .next_vc_oh_pop    (next_vc_oh_pop),
    .stage_empty       (stage_empty)
  );

  // allocator and pick
  vc_allocator u_alloc (
    .clk                     (clk_core),
    .rst                     (rst_alloc),
    .port_live               (port_live),
    .core_up                 (link_ready),
    .cfg_enable              (cfg_enable),
    .cfg_enable_next         (cfg_enable_next),
    .pick_hold               (pick_hold),
    .cfg_locked              (cfg_locked),
    .cfg_port                (cfg_port),
    .cfg_rowlim              (cfg_rowlim),
    .cfg_vc_depth            (cfg_vc_depth),
    .cfg_xp_depth            (cfg_xp_depth),
    .bcast_credit_valid      (bcast_credit_valid),
    .bcast_credit_vc         (bcast_credit_vc),
    .bcast_vc_busy           (bcast_vc_busy),
    .bcast_vc_owner          (bcast_vc_owner),
    .bcast_vc_wanted         (bcast_vc_wanted),
    .bcast_port_credit_valid (bcast_port_credit_valid),
    .bcast_port_credit_port  (bcast_port_credit_port),
    .front_valid             (front_valid),
    .front_head              (front_head),
    .front_tail              (front_tail),
    .front_drop              (front_drop),
    .front_mature            (front_mature),
    .front_port_oh           (front_port_oh),
    .front_vc_oh             (front_vc_oh),
    .next_valid_keep         (next_valid_keep),
    .next_head_keep          (next_head_keep),
    .next_drop_keep          (next_drop_keep),
    .next_port_oh_keep       (next_port_oh_keep),
    .next_vc_oh_keep         (next_vc_oh_keep),
    .next_valid_pop          (next_valid_pop),
    .next_head_pop           (next_head_pop),
    .next_drop_pop           (next_drop_pop),
    .next_port_oh_pop        (next_port_oh_pop),
    .next_vc_oh_pop          (next_vc_oh_pop),
    .pick                    (pick),
    .pick_valid              (pick_valid),
    .pick_vc                 (pick_vc),
    .pick_release            (pick_release),
    .xbar_req_valid          (xbar_req_valid),
    .xbar_req_port           (xbar_req_port),
    .xbar_req_vc             (xbar_req_vc),
    .xbar_release_valid      (xbar_release_valid),
    .xbar_release_port       (xbar_release_port),
    .xbar_release_vc         (xbar_release_vc),
    .ev_stall                (ev_stall)
  );

  // stage O
  xbar_tx u_tx (
    .clk               (clk_core),
    .rst               (rst_tx),
    .port_live         (port_live),
    .pick              (pick),
    .pick_vc           (pick_vc),
    .pick_release      (pick_release),
    .front_head        (front_head),
    .front_tail        (front_tail),
    .front_drop        (front_drop),
    .front_port_oh     (front_port_oh),
    .front_vc_oh       (front_vc_oh),
    .front_data        (front_data),
    .xbar_flit_valid   (xbar_flit_valid),
    .xbar_flit_port    (xbar_flit_port),
    .xbar_flit_vc      (xbar_flit_vc),
    .xbar_flit_head    (xbar_flit_head),
    .xbar_flit_tail    (xbar_flit_tail),
    .xbar_flit_release (xbar_flit_release),
    .xbar_flit_data    (xbar_flit_data),
    .out_input_vc      (out_input_vc),
    .ev_err_turnback   (ev_err_turnback)
  );

  // empty status for the register file
  always_ff @(posedge clk_core) begin
    if (rst_top) begin
      st_empty <= 1'b1;
    end else begin
      st_empty <= !d_valid && !xbar_flit_valid && buffer_empty && stage_empty;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
