// Packs detected bits into 32-bit words, first bit in bit 0, and ends the read.
module read_packer (
  input  logic        clk,                   // read clock
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        bit_valid,
  input  logic        bit_value,
  input  logic        finish,                // one cycle, after the last bit

  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        end_valid,
  output logic [5:0]  end_bits
);

  logic [31:0] bits;
  logic [31:0] bits_next;
  logic [4:0]  count;
  logic        any;
  logic        full;
  logic        send;
  logic        end_stage;

  logic gclk_bits;
  logic gclk_word;
  logic gclk_end;

  // ASSEMBLY
  always_comb begin
    bits_next = bits;
    bits_next[count] = bit_value;
  end

  assign full = bit_valid && (count == 5'd31);
  assign send = full || (finish && count != '0);

  clock_gate u_cg_bits (
    .clk        (clk),
    .enable     (bit_valid || finish || clear),
    .test_enable(scan_en),
    .gated_clk  (gclk_bits)
  );

  always_ff @(posedge gclk_bits or negedge rst_n) begin
    if (!rst_n) begin
      bits  <= '0;
      count <= '0;
      any   <= 1'b0;
    end else if (clear || finish || full) begin
      bits  <= '0;
      count <= '0;
      any   <= any && !clear;
    end else begin
      bits  <= bits_next;
      count <= count + 5'd1;
      any   <= 1'b1;
    end
  end

  // WORD AND END MARKER
  clock_gate u_cg_word (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (gclk_word)
  );

  always_ff @(posedge gclk_word or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
    end else begin
      word_data <= full ? bits_next : bits;
    end
  end

  clock_gate u_cg_end (
    .clk        (clk),
    .enable     (finish),
    .test_enable(scan_en),
    .gated_clk  (gclk_end)
  );

  always_ff @(posedge gclk_end or negedge rst_n) begin
    if (!rst_n) begin
      end_bits <= '0;
    end else if (count != '0) begin
      end_bits <= 6'(count);
    end else begin
      end_bits <= any ? 6'd32 : 6'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      end_stage  <= 1'b0;
      end_valid  <= 1'b0;
    end else begin
      word_valid <= send;
      end_stage  <= finish;
      end_valid  <= end_stage;
    end
  end

endmodule
