`timescale 1ns/1ps
module sram_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        read = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  addr = '0;
  logic [31:0] wdata = '0;
  logic [31:0] rdata;
  logic        bist_en = 1'b0;
  logic        bist_read = 1'b0;
  logic        bist_write = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [31:0] bist_wdata = '0;
  logic [31:0] a_rdata;
  logic [31:0] b_rdata;
  int          errors = 0;
  int          ram_edges = 0;

  always #3.65 clk = ~clk;

  sram_1p u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .read      (read),
    .write     (write),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata),
    .bist_en   (bist_en),
    .bist_read (bist_read),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  // port A writes, port B reads the same words
  sram_2p u_dut_2p (
    .scan_en   (1'b0),
    .a_clk     (clk),
    .a_rst_n   (rst_n),
    .a_read    (1'b0),
    .a_write   (write),
    .a_addr    (addr),
    .a_wdata   (wdata),
    .a_rdata   (a_rdata),
    .a_bist_en (1'b0),
    .b_clk     (clk),
    .b_rst_n   (rst_n),
    .b_read    (read),
    .b_write   (1'b0),
    .b_addr    (addr),
    .b_wdata   (32'd0),
    .b_rdata   (b_rdata),
    .b_bist_en (1'b0),
    .bist_read (1'b0),
    .bist_write(1'b0),
    .bist_addr (8'd0),
    .bist_wdata(32'd0)
  );

  always @(posedge u_dut.ram_clk) ram_edges++;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  task automatic cycle(input logic do_read, input logic do_write, input logic [7:0] where, input logic [31:0] data);
    @(posedge clk);
    #0.5;
    read  = do_read;
    write = do_write;
    addr  = where;
    wdata = data;
  endtask

  initial begin
    #20 rst_n = 1'b1;
    for (int i = 0; i < 8; i++) begin
      cycle(1'b0, 1'b1, 8'(i), 32'hC0DE_0000 + i);
    end
    cycle(1'b0, 1'b0, 8'd0, 32'd0);

    // read at cycle n shows at the read register in cycle n + 2
    cycle(1'b1, 1'b0, 8'd3, 32'd0);
    cycle(1'b0, 1'b0, 8'd0, 32'd0);
    check(rdata !== 32'hC0DE_0003, "no data one cycle after the read");
    cycle(1'b0, 1'b0, 8'd0, 32'd0);
    check(rdata == 32'hC0DE_0003 && b_rdata == 32'hC0DE_0003, "data two cycles after the read");

    // back-to-back reads
    cycle(1'b1, 1'b0, 8'd5, 32'd0);
    cycle(1'b1, 1'b0, 8'd6, 32'd0);
    cycle(1'b0, 1'b0, 8'd0, 32'd0);
    check(rdata == 32'hC0DE_0005, "first of two reads");
    cycle(1'b0, 1'b0, 8'd0, 32'd0);
    check(rdata == 32'hC0DE_0006, "second of two reads");

    // the gated clock stops while idle and the read register holds
    ram_edges = 0;
    repeat (20) cycle(1'b0, 1'b0, 8'd0, 32'd0);
    check(ram_edges == 0, $sformatf("gated clock idle, %0d edges", ram_edges));
    check(rdata == 32'hC0DE_0006, "read register holds while idle");

    // BIST port reaches the same array once enabled
    repeat (2) cycle(1'b0, 1'b0, 8'd0, 32'd0);
    bist_en = 1'b1;
    repeat (2) cycle(1'b0, 1'b0, 8'd0, 32'd0);
    @(posedge clk);
    #0.5 bist_read = 1'b1;
    bist_addr = 8'd2;
    @(posedge clk);
    #0.5 bist_read = 1'b0;
    @(posedge clk);
    #0.5;
    check(rdata == 32'hC0DE_0002, "BIST read of a functional write");
    @(posedge clk);
    #0.5 bist_write = 1'b1;
    bist_wdata = 32'h5A5A_5A5A;
    @(posedge clk);
    #0.5 bist_write = 1'b0;
    repeat (2) @(posedge clk);
    #0.5 bist_en = 1'b0;
    repeat (2) cycle(1'b0, 1'b0, 8'd0, 32'd0);
    cycle(1'b1, 1'b0, 8'd2, 32'd0);
    cycle(1'b0, 1'b0, 8'd0, 32'd0);
    cycle(1'b0, 1'b0, 8'd0, 32'd0);
    check(rdata == 32'h5A5A_5A5A, "functional read of a BIST write");

    $display("sram_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS sram_tb");
    end else begin
      $display("FAIL sram_tb");
    end
    $finish;
  end

endmodule
