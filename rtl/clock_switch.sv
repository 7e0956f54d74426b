// Glitch-free switch of a FIFO SRAM port clock between host_clk and core_clk.
module clock_switch (
  input  logic host_clk,
  input  logic core_clk,
  input  logic host_rst_n,         // host or core reset, synchronized to host_clk
  input  logic core_rst_n,         // host or core reset, synchronized to core_clk
  input  logic test_mode,
  input  logic select_core,        // core domain, changes only while the port is idle
  output logic host_selected,      // host domain, the output has run on host_clk for a cycle
  output logic clk_out
);

  logic select_in_host;
  logic core_busy;
  logic core_busy_in_host;
  logic host_enable_next;
  logic host_enable;
  logic host_busy;
  logic host_busy_in_core;
  logic core_side_rst_n;
  logic core_enable_next;
  logic core_enable;
  logic host_gated;
  logic core_gated;

  // HOST SIDE
  sync_bit u_select_sync (
    .clk  (host_clk),
    .rst_n(host_rst_n),
    .d    (select_core),
    .q    (select_in_host)
  );

  // Reset to busy so that neither side opens before it has seen the other one closed.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_core_busy_sync (
    .clk  (host_clk),
    .rst_n(host_rst_n),
    .d    (core_busy),
    .q    (core_busy_in_host)
  );

  assign host_enable_next = !select_in_host && !core_busy_in_host;

  // busy covers the cycle after the enable falls, when the gate latch has just closed
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_enable   <= 1'b0;
      host_busy     <= 1'b0;
      host_selected <= 1'b0;
    end else begin
      host_enable   <= host_enable_next;
      host_busy     <= host_enable_next || host_enable;
      host_selected <= host_enable;
    end
  end

  // CORE SIDE
  // A host reset must not stop MBIST on core_clk, so the core side takes only
  // a reset that comes with the select low, that is a core reset.
  assign core_side_rst_n = core_rst_n || (select_core && !test_mode);

  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_host_busy_sync (
    .clk  (core_clk),
    .rst_n(core_side_rst_n),
    .d    (host_busy),
    .q    (host_busy_in_core)
  );

  assign core_enable_next = select_core && !host_busy_in_core;

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      core_enable <= 1'b0;
      core_busy   <= 1'b0;
    end else begin
      core_enable <= core_enable_next;
      core_busy   <= core_enable_next || core_enable;
    end
  end

  // GATES
  // The host gate is forced open in test mode and the core gate ignores scan_en,
  // so the port shifts on host_clk alone.
  clock_gate u_host_gate (
    .clk        (host_clk),
    .enable     (host_enable),
    .test_enable(test_mode),
    .gated_clk  (host_gated)
  );

  clock_gate u_core_gate (
    .clk        (core_clk),
    .enable     (core_enable && !test_mode),
    .test_enable(1'b0),
    .gated_clk  (core_gated)
  );

  assign clk_out = host_gated || core_gated;

endmodule
