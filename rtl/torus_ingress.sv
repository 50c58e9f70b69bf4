// Dateline VC ingress port
module torus_ingress
  import ingress_pkg::*;
#(
  parameter int STAGE_DEPTH = 3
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

  // core reset
  logic                          reset_pin;
  logic                          reset_trunk;
  logic [3:0]                    up_stage;
  logic                          port_live;
  logic                          rst_rx;
  logic                          rst_buffer;
  logic                          rst_stage;
  logic                          rst_alloc;
  logic                          rst_tx;
  logic                          rst_csr;
  logic                          rst_top;
  logic [NUM_SLICE-1:0]          rst_slice;

  // register file handshake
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

  // next state of the configuration registers
  logic                          cfg_enable_next;
  logic                          cfg_locked_next;
  logic [2:0]                    cfg_port_next;
  logic [11:0]                   cfg_coord_next;
  logic [11:0]                   cfg_size_m1_next;
  logic [3:0]                    cfg_rowlim_next;
  logic [47:0]                   cfg_vc_depth_next;
  logic [31:0]                   cfg_xp_depth_next;
  logic [11:0]                   route_coord;
  logic [11:0]                   route_size_m1;

  // stage D
  logic                          d_valid;
  logic                          d_keep;
  logic [2:0]                    d_vc;
  logic                          d_head;
  logic                          d_tail;
  logic [15:0]                   d_header;
  logic                          ev_err_overflow;
  logic                          ev_err_sequence;
  logic                          ev_err_turnback;
  logic                          rewrite_valid;
  logic [2:0]                    rewrite_lookahead;

  // staging writes
  logic                          bypass_valid;
  logic [2:0]                    bypass_vc;
  logic                          bypass_head;
  logic                          bypass_tail;
  logic [ROUTE_WIDTH-1:0]        bypass_route;
  logic                          land_valid;
  logic [2:0]                    land_vc;
  logic                          land_head;
  logic                          land_tail;
  logic [ROUTE_WIDTH-1:0]        land_route;
  logic                          land_raw;
  logic                          buffer_empty;

  // slice controls, before their registers in the slices
  logic [NUM_BANK-1:0]           write_enable;
  logic [6:0]                    write_row;
  logic [NUM_BANK-1:0]           read_enable;
  logic [6:0]                    read_row;
  logic                          stage_bypass_valid;
  logic [2:0]                    stage_bypass_vc;
  logic [1:0]                    stage_bypass_index;
  logic                          stage_refill_valid;
  logic [2:0]                    stage_refill_vc;
  logic [1:0]                    stage_refill_index;
  logic [NUM_BANK-1:0]           stage_refill_bank;

  // staging tags and the pick
  logic [NUM_VC-1:0][1:0]        stage_count;
  logic [NUM_VC-1:0]             front_valid;
  logic [NUM_VC-1:0]             flag_valid_keep;
  logic [NUM_VC-1:0][TAG_WIDTH-1:0] flag_tag_keep;
  logic [NUM_VC-1:0]             flag_valid_pop;
  logic [NUM_VC-1:0][TAG_WIDTH-1:0] flag_tag_pop;
  logic [NUM_VC-1:0]             slot_valid_keep;
  logic [NUM_VC-1:0][TAG_WIDTH-1:0] slot_tag_keep;
  logic [NUM_VC-1:0]             slot_valid_pop;
  logic [NUM_VC-1:0][TAG_WIDTH-1:0] slot_tag_pop;
  logic                          stage_empty;
  logic [NUM_VC-1:0]             pick;
  logic [NUM_VC-1:0]             pick_send;
  logic                          pick_hold;
  logic                          sent_valid;
  logic [2:0]                    sent_vc;
  logic                          sent_send;
  logic                          sent_head;
  logic                          sent_tail;
  logic                          sent_drop;
  logic [2:0]                    sent_port;
  logic                          sent_dateline;
  logic                          sent_release;
  logic [NUM_VC-1:0]             ev_stall;
  logic [2:0]                    out_input_vc;
  logic                          st_empty;

  // data slices and SRAMs
  logic [NUM_SLICE-1:0][15:0]                          slice_header;
  logic [NUM_SLICE-1:0][NUM_BANK-1:0]                  sram_write_enable;
  logic [NUM_SLICE-1:0][6:0]                           sram_write_row;
  logic [NUM_SLICE-1:0][SLICE_WIDTH-1:0]               sram_write_data;
  logic [NUM_SLICE-1:0][NUM_BANK-1:0]                  sram_read_enable;
  logic [NUM_SLICE-1:0][6:0]                           sram_read_row;
  logic [NUM_SLICE-1:0][NUM_BANK-1:0][SLICE_WIDTH-1:0] sram_read_data;
  logic [NUM_SLICE-1:0][NUM_VC-1:0][1:0]               slice_count;

  // signals for the testbench's configuration assertion
  logic                          route_cfg_write;
  logic                          decode_valid;

  // core reset beside its pin
  always_ff @(posedge clk_core) begin
    reset_pin <= !rst_core_n;
  end

  // link_ready rises on the fifth edge after the pin is sampled high
  always_ff @(posedge clk_core) begin
    if (reset_pin) begin
      up_stage <= 4'd0;
    end else begin
      up_stage <= {up_stage[2:0], 1'b1};
    end
  end

  // The port-facing valids stay low until link_ready rises, so a reset of a
  // single edge cannot let out a flit that the flush then orphans.
  assign port_live = !reset_pin && up_stage[3];

  always_ff @(posedge clk_core) begin
    link_ready   <= port_live;
    xbar_port_up <= port_live;
  end

  // Reset tree, two registers deep
  // Every unit has a leaf of its own, kept apart so that each can be placed
  // beside its unit. The register file is reset two edges after link_ready
  // falls.
  (* keep *)
  always_ff @(posedge clk_core) begin
    reset_trunk <= reset_pin;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    rst_rx     <= reset_trunk;
    rst_buffer <= reset_trunk;
    rst_stage  <= reset_trunk;
    rst_alloc  <= reset_trunk;
    rst_tx     <= reset_trunk;
    rst_csr    <= reset_trunk;
    rst_top    <= reset_trunk;
  end

  for (genvar k = 0; k < NUM_SLICE; k++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      rst_slice[k] <= reset_trunk;
    end
  end

  // register file and AXI slave
  csr_block u_csr (
    .clk_core          (clk_core),
    .rst               (rst_csr),
    .scan_en           (scan_en),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_wstrb         (req_wstrb),
    .req_clear         (req_clear),
    .req_set_port      (req_set_port),
    .req_set_coord     (req_set_coord),
    .req_set_size      (req_set_size),
    .req_set_outcfg    (req_set_outcfg),
    .st_empty          (st_empty),
    .ev_in_valid       (d_valid),
    .ev_in_vc          (d_vc),
    .ev_out_valid      (xbar_flit_valid),
    .ev_out_vc         (out_input_vc),
    .ev_out_tail       (xbar_flit_tail),
    .ev_stall          (ev_stall),
    .ev_err_overflow   (ev_err_overflow),
    .ev_err_sequence   (ev_err_sequence),
    .ev_err_turnback   (ev_err_turnback),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .ack_err           (ack_err),
    .cfg_enable_next   (cfg_enable_next),
    .cfg_locked_next   (cfg_locked_next),
    .cfg_port_next     (cfg_port_next),
    .cfg_coord_next    (cfg_coord_next),
    .cfg_size_m1_next  (cfg_size_m1_next),
    .cfg_rowlim_next   (cfg_rowlim_next),
    .cfg_vc_depth_next (cfg_vc_depth_next),
    .cfg_xp_depth_next (cfg_xp_depth_next),
    .route_write       (route_cfg_write)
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

  // stage I sideband and the sequence and credit checks
  link_rx u_rx (
    .clk               (clk_core),
    .rst               (rst_rx),
    .port_live         (port_live),
    .link_ready        (link_ready),
    .link_flit_valid   (link_flit_valid),
    .link_flit_vc      (link_flit_vc),
    .link_flit_head    (link_flit_head),
    .link_flit_tail    (link_flit_tail),
    .sent_valid        (sent_valid),
    .sent_vc           (sent_vc),
    .pick_hold         (pick_hold),
    .link_credit_valid (link_credit_valid),
    .link_credit_vc    (link_credit_vc),
    .d_valid           (d_valid),
    .d_keep            (d_keep),
    .d_vc              (d_vc),
    .d_head            (d_head),
    .d_tail            (d_tail),
    .ev_err_overflow   (ev_err_overflow),
    .ev_err_sequence   (ev_err_sequence)
  );

  assign d_header = slice_header[0];

  // rings, bypass and refill
  flit_buffer #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_buffer (
    .clk                    (clk_core),
    .rst                    (rst_buffer),
    .cfg_enable_next        (cfg_enable_next),
    .cfg_port_next          (cfg_port_next),
    .cfg_coord_next         (cfg_coord_next),
    .cfg_size_m1_next       (cfg_size_m1_next),
    .route_coord            (route_coord),
    .route_size_m1          (route_size_m1),
    .d_keep                 (d_keep),
    .d_vc                   (d_vc),
    .d_head                 (d_head),
    .d_tail                 (d_tail),
    .d_header               (d_header),
    .stage_count            (stage_count),
    .tie_valid              (sent_valid),
    .tie_vc                 (sent_vc),
    .decode_valid           (decode_valid),
    .rewrite_valid          (rewrite_valid),
    .rewrite_lookahead      (rewrite_lookahead),
    .bypass_valid           (bypass_valid),
    .bypass_vc              (bypass_vc),
    .bypass_head            (bypass_head),
    .bypass_tail            (bypass_tail),
    .bypass_route           (bypass_route),
    .land_valid             (land_valid),
    .land_vc                (land_vc),
    .land_head              (land_head),
    .land_tail              (land_tail),
    .land_route             (land_route),
    .land_raw               (land_raw),
    .write_enable           (write_enable),
    .write_row              (write_row),
    .read_enable            (read_enable),
    .read_row               (read_row),
    .stage_bypass_valid     (stage_bypass_valid),
    .stage_bypass_vc        (stage_bypass_vc),
    .stage_bypass_index     (stage_bypass_index),
    .stage_refill_valid     (stage_refill_valid),
    .stage_refill_vc        (stage_refill_vc),
    .stage_refill_index     (stage_refill_index),
    .stage_refill_bank      (stage_refill_bank),
    .buffer_empty           (buffer_empty)
  );

  // staging tags
  head_staging #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_staging (
    .clk             (clk_core),
    .rst             (rst_stage),
    .pick            (pick),
    .bypass_valid    (bypass_valid),
    .bypass_vc       (bypass_vc),
    .bypass_head     (bypass_head),
    .bypass_tail     (bypass_tail),
    .bypass_route    (bypass_route),
    .land_valid      (land_valid),
    .land_vc         (land_vc),
    .land_head       (land_head),
    .land_tail       (land_tail),
    .land_route      (land_route),
    .stage_count     (stage_count),
    .front_valid     (front_valid),
    .flag_valid_keep (flag_valid_keep),
    .flag_tag_keep   (flag_tag_keep),
    .flag_valid_pop  (flag_valid_pop),
    .flag_tag_pop    (flag_tag_pop),
    .slot_valid_keep (slot_valid_keep),
    .slot_tag_keep   (slot_tag_keep),
    .slot_valid_pop  (slot_valid_pop),
    .slot_tag_pop    (slot_tag_pop),
    .stage_empty     (stage_empty)
  );

  // allocator and pick
  vc_allocator u_alloc (
    .clk                     (clk_core),
    .rst                     (rst_alloc),
    .port_live               (port_live),
    .link_ready              (link_ready),
    .cfg_enable_next         (cfg_enable_next),
    .cfg_locked_next         (cfg_locked_next),
    .cfg_port_next           (cfg_port_next),
    .cfg_rowlim_next         (cfg_rowlim_next),
    .cfg_vc_depth_next       (cfg_vc_depth_next),
    .cfg_xp_depth_next       (cfg_xp_depth_next),
    .pick_hold               (pick_hold),
    .bcast_credit_valid      (bcast_credit_valid),
    .bcast_credit_vc         (bcast_credit_vc),
    .bcast_vc_busy           (bcast_vc_busy),
    .bcast_vc_owner          (bcast_vc_owner),
    .bcast_vc_wanted         (bcast_vc_wanted),
    .bcast_port_credit_valid (bcast_port_credit_valid),
    .bcast_port_credit_port  (bcast_port_credit_port),
    .front_valid             (front_valid),
    .flag_valid_keep         (flag_valid_keep),
    .flag_tag_keep           (flag_tag_keep),
    .flag_valid_pop          (flag_valid_pop),
    .flag_tag_pop            (flag_tag_pop),
    .slot_valid_keep         (slot_valid_keep),
    .slot_tag_keep           (slot_tag_keep),
    .slot_valid_pop          (slot_valid_pop),
    .slot_tag_pop            (slot_tag_pop),
    .pick                    (pick),
    .pick_send               (pick_send),
    .sent_valid              (sent_valid),
    .sent_vc                 (sent_vc),
    .sent_send               (sent_send),
    .sent_head               (sent_head),
    .sent_tail               (sent_tail),
    .sent_drop               (sent_drop),
    .sent_port               (sent_port),
    .sent_dateline           (sent_dateline),
    .sent_release            (sent_release),
    .xbar_req_valid          (xbar_req_valid),
    .xbar_req_port           (xbar_req_port),
    .xbar_req_vc             (xbar_req_vc),
    .xbar_release_valid      (xbar_release_valid),
    .xbar_release_port       (xbar_release_port),
    .xbar_release_vc         (xbar_release_vc),
    .ev_stall                (ev_stall)
  );

  // stage O sideband
  xbar_tx u_tx (
    .clk               (clk_core),
    .rst               (rst_tx),
    .port_live         (port_live),
    .sent_valid        (sent_valid),
    .sent_send         (sent_send),
    .sent_vc           (sent_vc),
    .sent_head         (sent_head),
    .sent_tail         (sent_tail),
    .sent_drop         (sent_drop),
    .sent_port         (sent_port),
    .sent_dateline     (sent_dateline),
    .sent_release      (sent_release),
    .xbar_flit_valid   (xbar_flit_valid),
    .xbar_flit_port    (xbar_flit_port),
    .xbar_flit_vc      (xbar_flit_vc),
    .xbar_flit_head    (xbar_flit_head),
    .xbar_flit_tail    (xbar_flit_tail),
    .xbar_flit_release (xbar_flit_release),
    .out_input_vc      (out_input_vc),
    .ev_err_turnback   (ev_err_turnback)
  );

  // data slices
  for (genvar k = 0; k < NUM_SLICE; k++) begin : g_slice
    data_slice #(
      .SLICE       (k),
      .STAGE_DEPTH (STAGE_DEPTH)
    ) u_slice (
      .clk                    (clk_core),
      .rst                    (rst_slice[k]),
      .scan_en                (scan_en),
      .link_data              (link_flit_data[SLICE_WIDTH*k+:SLICE_WIDTH]),
      .in_header              (slice_header[k]),
      .rewrite_valid          (rewrite_valid),
      .rewrite_lookahead      (rewrite_lookahead),
      .pick                   (pick),
      .pick_send              (pick_send),
      .stage_bypass_valid     (stage_bypass_valid),
      .stage_bypass_vc        (stage_bypass_vc),
      .stage_bypass_index     (stage_bypass_index),
      .stage_refill_valid     (stage_refill_valid),
      .stage_refill_vc        (stage_refill_vc),
      .stage_refill_index     (stage_refill_index),
      .stage_refill_bank      (stage_refill_bank),
      .stage_refill_raw       (land_raw),
      .cfg_coord              (route_coord),
      .cfg_size_m1            (route_size_m1),
      .write_enable           (write_enable),
      .write_row              (write_row),
      .read_enable            (read_enable),
      .read_row               (read_row),
      .sram_write_enable      (sram_write_enable[k]),
      .sram_write_row         (sram_write_row[k]),
      .sram_write_data        (sram_write_data[k]),
      .sram_read_enable       (sram_read_enable[k]),
      .sram_read_row          (sram_read_row[k]),
      .sram_read_data         (sram_read_data[k]),
      .out_data               (xbar_flit_data[SLICE_WIDTH*k+:SLICE_WIDTH]),
      .staged_count           (slice_count[k])
    );
  end

  // memories, bank b of slice s named u_sram_b<b>_s<s>
  sram_1r1w_128x64 u_sram_b0_s0 (
    .clk   (clk_core),
    .ren   (sram_read_enable[0][0]),
    .raddr (sram_read_row[0]),
    .rdata (sram_read_data[0][0]),
    .wen   (sram_write_enable[0][0]),
    .waddr (sram_write_row[0]),
    .wdata (sram_write_data[0])
  );

  sram_1r1w_128x64 u_sram_b0_s1 (
    .clk   (clk_core),
    .ren   (sram_read_enable[1][0]),
    .raddr (sram_read_row[1]),
    .rdata (sram_read_data[1][0]),
    .wen   (sram_write_enable[1][0]),
    .waddr (sram_write_row[1]),
    .wdata (sram_write_data[1])
  );

  sram_1r1w_128x64 u_sram_b0_s2 (
    .clk   (clk_core),
    .ren   (sram_read_enable[2][0]),
    .raddr (sram_read_row[2]),
    .rdata (sram_read_data[2][0]),
    .wen   (sram_write_enable[2][0]),
    .waddr (sram_write_row[2]),
    .wdata (sram_write_data[2])
  );

  sram_1r1w_128x64 u_sram_b0_s3 (
    .clk   (clk_core),
    .ren   (sram_read_enable[3][0]),
    .raddr (sram_read_row[3]),
    .rdata (sram_read_data[3][0]),
    .wen   (sram_write_enable[3][0]),
    .waddr (sram_write_row[3]),
    .wdata (sram_write_data[3])
  );

  sram_1r1w_128x64 u_sram_b1_s0 (
    .clk   (clk_core),
    .ren   (sram_read_enable[0][1]),
    .raddr (sram_read_row[0]),
    .rdata (sram_read_data[0][1]),
    .wen   (sram_write_enable[0][1]),
    .waddr (sram_write_row[0]),
    .wdata (sram_write_data[0])
  );

  sram_1r1w_128x64 u_sram_b1_s1 (
    .clk   (clk_core),
    .ren   (sram_read_enable[1][1]),
    .raddr (sram_read_row[1]),
    .rdata (sram_read_data[1][1]),
    .wen   (sram_write_enable[1][1]),
    .waddr (sram_write_row[1]),
    .wdata (sram_write_data[1])
  );

  sram_1r1w_128x64 u_sram_b1_s2 (
    .clk   (clk_core),
    .ren   (sram_read_enable[2][1]),
    .raddr (sram_read_row[2]),
    .rdata (sram_read_data[2][1]),
    .wen   (sram_write_enable[2][1]),
    .waddr (sram_write_row[2]),
    .wdata (sram_write_data[2])
  );

  sram_1r1w_128x64 u_sram_b1_s3 (
    .clk   (clk_core),
    .ren   (sram_read_enable[3][1]),
    .raddr (sram_read_row[3]),
    .rdata (sram_read_data[3][1]),
    .wen   (sram_write_enable[3][1]),
    .waddr (sram_write_row[3]),
    .wdata (sram_write_data[3])
  );

  sram_1r1w_128x64 u_sram_b2_s0 (
    .clk   (clk_core),
    .ren   (sram_read_enable[0][2]),
    .raddr (sram_read_row[0]),
    .rdata (sram_read_data[0][2]),
    .wen   (sram_write_enable[0][2]),
    .waddr (sram_write_row[0]),
    .wdata (sram_write_data[0])
  );

  sram_1r1w_128x64 u_sram_b2_s1 (
    .clk   (clk_core),
    .ren   (sram_read_enable[1][2]),
    .raddr (sram_read_row[1]),
    .rdata (sram_read_data[1][2]),
    .wen   (sram_write_enable[1][2]),
    .waddr (sram_write_row[1]),
    .wdata (sram_write_data[1])
  );

  sram_1r1w_128x64 u_sram_b2_s2 (
    .clk   (clk_core),
    .ren   (sram_read_enable[2][2]),
    .raddr (sram_read_row[2]),
    .rdata (sram_read_data[2][2]),
    .wen   (sram_write_enable[2][2]),
    .waddr (sram_write_row[2]),
    .wdata (sram_write_data[2])
  );

  sram_1r1w_128x64 u_sram_b2_s3 (
    .clk   (clk_core),
    .ren   (sram_read_enable[3][2]),
    .raddr (sram_read_row[3]),
    .rdata (sram_read_data[3][2]),
    .wen   (sram_write_enable[3][2]),
    .waddr (sram_write_row[3]),
    .wdata (sram_write_data[3])
  );

  // empty status for the register file
  always_ff @(posedge clk_core) begin
    if (rst_top) begin
      st_empty <= 1'b1;
    end else begin
      st_empty <= !d_valid && !sent_valid && !xbar_flit_valid && buffer_empty && stage_empty;
    end
  end

  // check that every slice's staging follows the column's tags one cycle later
  logic [NUM_VC-1:0][1:0] column_count;

  always_ff @(posedge clk_core) begin
    if (rst_top) begin
      column_count <= '0;
    end else begin
      column_count <= stage_count;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_top) begin
      for (int k = 0; k < NUM_SLICE; k++) begin
        assert (slice_count[k] == column_count);
      end
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
