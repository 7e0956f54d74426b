`timescale 1ns/1ps
module sram_bist_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        read = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  addr = '0;
  logic [31:0] wdata = '0;
  logic        bist_read = 1'b0;
  logic        bist_write = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [31:0] bist_wdata = '0;
  logic        single_bist_en = 1'b0;
  logic        a_bist_en = 1'b0;
  logic        b_bist_en = 1'b0;
  logic [31:0] single_rdata;
  logic [31:0] a_rdata;
  logic [31:0] b_rdata;
  int          errors = 0;
  int          violations = 0;

  always #3.65 clk = ~clk;

  sram_1p u_single (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .read      (read),
    .write     (write),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (single_rdata),
    .bist_en   (single_bist_en),
    .bist_read (bist_read),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  // port A writes and port B reads in function, as in the receive FIFO
  sram_2p u_dual (
    .scan_en   (1'b0),
    .a_clk     (clk),
    .a_rst_n   (rst_n),
    .a_read    (1'b0),
    .a_write   (write),
    .a_addr    (addr),
    .a_wdata   (wdata),
    .a_rdata   (a_rdata),
    .a_bist_en (a_bist_en),
    .b_clk     (clk),
    .b_rst_n   (rst_n),
    .b_read    (read),
    .b_write   (1'b0),
    .b_addr    (addr),
    .b_wdata   (32'd0),
    .b_rdata   (b_rdata),
    .b_bist_en (b_bist_en),
    .bist_read (bist_read),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  // MACRO PINS
  // A macro enable, functional or BIST, may be high only in a cycle with a
  // read or a write on the same port, and the delay pins stay tied to 1.
  function automatic void enable_rule(string pin, logic enable, logic ren, logic wen);
    if (enable && !ren && !wen) begin
      violations++;
      if (violations <= 5) begin
        $display("FAIL %s high without a read or a write at %0.1f ns", pin, $realtime);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      enable_rule("single A_MEN", u_single.u_ram.A_MEN, u_single.u_ram.A_REN, u_single.u_ram.A_WEN);
      enable_rule("single A_BIST_MEN", u_single.u_ram.A_BIST_MEN, u_single.u_ram.A_BIST_REN,
                  u_single.u_ram.A_BIST_WEN);
      enable_rule("dual A_MEN", u_dual.u_ram.A_MEN, u_dual.u_ram.A_REN, u_dual.u_ram.A_WEN);
      enable_rule("dual A_BIST_MEN", u_dual.u_ram.A_BIST_MEN, u_dual.u_ram.A_BIST_REN, u_dual.u_ram.A_BIST_WEN);
      enable_rule("dual B_MEN", u_dual.u_ram.B_MEN, u_dual.u_ram.B_REN, u_dual.u_ram.B_WEN);
      enable_rule("dual B_BIST_MEN", u_dual.u_ram.B_BIST_MEN, u_dual.u_ram.B_BIST_REN, u_dual.u_ram.B_BIST_WEN);
      if (u_single.u_ram.A_DLY !== 1'b1 || u_dual.u_ram.A_DLY !== 1'b1 || u_dual.u_ram.B_DLY !== 1'b1) begin
        violations++;
        $display("FAIL a delay pin is not tied to 1 at %0.1f ns", $realtime);
      end
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #0.5;
      read = 1'b0;
      write = 1'b0;
      bist_read = 1'b0;
      bist_write = 1'b0;
    end
  endtask

  task automatic bist_cycle(input logic do_read, input logic do_write, input logic [7:0] where,
                            input logic [31:0] data);
    @(posedge clk);
    #0.5;
    bist_read = do_read;
    bist_write = do_write;
    bist_addr = where;
    bist_wdata = data;
  endtask

  // The enable of a port under test changes only with the bus idle a cycle
  // before and after, as the data sheet asks, and the bus then stays idle
  // for a few cycles on each side of the accesses, as in MBIST.
  task automatic bist_session(input int port, input logic [7:0] where, input logic [31:0] data,
                              output logic [31:0] seen);
    idle(2);
    case (port)
      0: single_bist_en = 1'b1;
      1: a_bist_en = 1'b1;
      default: b_bist_en = 1'b1;
    endcase
    idle(3);
    bist_cycle(1'b0, 1'b1, where, data);
    idle(3);
    bist_cycle(1'b1, 1'b0, where, 32'd0);
    idle(2);
    case (port)
      0: seen = single_rdata;
      1: seen = a_rdata;
      default: seen = b_rdata;
    endcase
    idle(3);
    single_bist_en = 1'b0;
    a_bist_en = 1'b0;
    b_bist_en = 1'b0;
    idle(2);
  endtask

  logic [31:0] seen;

  initial begin
    #20 rst_n = 1'b1;

    // functional words in both SRAMs
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      #0.5;
      write = 1'b1;
      addr = 8'(16 + i);
      wdata = 32'hF00D_0000 + i;
    end
    idle(3);

    // BIST through each port, with idle cycles while enabled
    bist_session(0, 8'd17, 32'h1111_2222, seen);
    check(seen == 32'h1111_2222, $sformatf("single-port BIST read 0x%08x", seen));
    bist_session(1, 8'd18, 32'h3333_4444, seen);
    check(seen == 32'h3333_4444, $sformatf("port A BIST read 0x%08x", seen));
    bist_session(2, 8'd18, 32'h5555_6666, seen);
    check(seen == 32'h5555_6666, $sformatf("port B BIST read 0x%08x", seen));

    // functional reads of the BIST words and of an untouched one
    @(posedge clk);
    #0.5;
    read = 1'b1;
    addr = 8'd17;
    idle(2);
    check(single_rdata == 32'h1111_2222, $sformatf("single-port read of a BIST write 0x%08x", single_rdata));
    @(posedge clk);
    #0.5;
    read = 1'b1;
    addr = 8'd18;
    idle(2);
    check(b_rdata == 32'h5555_6666, $sformatf("port B read of a BIST write 0x%08x", b_rdata));
    @(posedge clk);
    #0.5;
    read = 1'b1;
    addr = 8'd19;
    idle(2);
    check(single_rdata == 32'hF00D_0003 && b_rdata == 32'hF00D_0003, "functional word kept through BIST");

    check(violations == 0, $sformatf("%0d macro enable or delay pin violations", violations));
    $display("sram_bist_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS sram_bist_tb");
    end else begin
      $display("FAIL sram_bist_tb");
    end
    $finish;
  end

  initial begin
    #100_000;
    $display("FAIL sram_bist_tb: timeout");
    $finish;
  end

endmodule
