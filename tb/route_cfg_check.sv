// Routing writes against head decode
module route_cfg_check (
  input logic clk_core,
  input logic link_ready,
  input logic route_cfg_write,
  input logic decode_valid
);

  logic   write_q;
  longint checked;
  longint decoded;

  initial begin
    write_q = 1'b0;
    checked = 0;
    decoded = 0;
  end

  // Check every cycle that follows a write of PORT, COORD or SIZE
  // The decoder reads registered copies of these registers, so a head decoded in that cycle
  // would take the old route. Registers can be written only while the core is up, and before
  // the first reset the strobe is not yet defined, so cycles with link_ready low are left out.
  always @(posedge clk_core) begin
    if (write_q === 1'b1 && link_ready === 1'b1) begin
      checked++;
      if (decode_valid !== 1'b0) begin
        decoded++;
        $error("head decoded at %0t, in the cycle after a routing register write", $time);
      end
    end
    write_q = route_cfg_write;
  end

  final $display("route_cfg: %0d cycles checked after a routing register write, %0d with a head decoded",
                 checked, decoded);

endmodule

// Attach the check to the design's top, where both signals are declared
bind torus_ingress route_cfg_check u_route_cfg_check (
  .clk_core        (clk_core),
  .link_ready      (link_ready),
  .route_cfg_write (route_cfg_write),
  .decode_valid    (decode_valid)
);
