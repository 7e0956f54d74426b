package sram_fault_pkg;

  typedef struct {
    bit          cell_on;
    logic [7:0]  cell_word;
    logic [31:0] cell_mask;
    logic        cell_value;
    bit          alias_on;
    logic [7:0]  alias_from;
    logic [7:0]  alias_to;
    bit          line_on;
    bit          line_side_b;
    logic [7:0]  line_mask;
    logic        line_value;
  } plan_t;

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void split(string text, ref string fields[$]);
    int start;
    fields.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ":") begin
        fields.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // The plusargs cell_fault=PATH:WORD:BIT:VALUE, alias_fault=PATH:FROM:TO and
  // port_fault=PATH:SIDE:BIT:VALUE place one fault each in the instance whose
  // path contains PATH. Words and addresses are in hex.
  function automatic plan_t plan(string path, bit two_ports);
    plan_t  result;
    string  argument;
    string  fields[$];
    result = '{default: '0};

    if ($value$plusargs("cell_fault=%s", argument)) begin
      split(argument, fields);
      if (fields.size() == 4 && contains(path, fields[0])) begin
        result.cell_on    = 1'b1;
        result.cell_word  = 8'(fields[1].atohex());
        result.cell_mask  = 32'h1 << fields[2].atoi();
        result.cell_value = fields[3].atoi() != 0;
        $display("FAULT %s: bit %0d of word 0x%02x stuck at %0d", path, fields[2].atoi(), result.cell_word,
                 result.cell_value);
      end
    end

    if ($value$plusargs("alias_fault=%s", argument)) begin
      split(argument, fields);
      if (fields.size() == 3 && contains(path, fields[0])) begin
        result.alias_on   = 1'b1;
        result.alias_from = 8'(fields[1].atohex());
        result.alias_to   = 8'(fields[2].atohex());
        $display("FAULT %s: address 0x%02x selects word 0x%02x", path, result.alias_from, result.alias_to);
      end
    end

    if ($value$plusargs("port_fault=%s", argument)) begin
      split(argument, fields);
      if (fields.size() == 4 && contains(path, fields[0]) && (two_ports || fields[1] == "A")) begin
        result.line_on     = 1'b1;
        result.line_side_b = fields[1] == "B";
        result.line_mask   = 8'h1 << fields[2].atoi();
        result.line_value  = fields[3].atoi() != 0;
        $display("FAULT %s: port %s address bit %0d stuck at %0d", path, fields[1], fields[2].atoi(),
                 result.line_value);
      end
    end
    return result;
  endfunction

  // word reached by an address on one side
  function automatic logic [7:0] word(plan_t faults, bit side_b, logic [7:0] address);
    logic [7:0] line;
    line = address;
    if (faults.line_on && faults.line_side_b == side_b) begin
      line = faults.line_value ? (address | faults.line_mask) : (address & ~faults.line_mask);
    end
    if (faults.alias_on && line == faults.alias_from) begin
      return faults.alias_to;
    end
    return line;
  endfunction

  // data that a write leaves in a word
  function automatic logic [31:0] stored(plan_t faults, logic [7:0] target, logic [31:0] data);
    if (faults.cell_on && target == faults.cell_word) begin
      return faults.cell_value ? (data | faults.cell_mask) : (data & ~faults.cell_mask);
    end
    return data;
  endfunction

endpackage


module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  import sram_fault_pkg::*;

  plan_t faults = '{default: '0};

  initial begin
    faults = plan($sformatf("%m"), 1'b0);
  end

  wire [7:0] a_word      = word(faults, 1'b0, A_ADDR);
  wire [7:0] a_bist_word = word(faults, 1'b0, A_BIST_ADDR);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (a_word),
    .A_DLY      (A_DLY),
    .A_DIN      (stored(faults, a_word, A_DIN)),
    .A_DOUT     (A_DOUT),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(a_bist_word),
    .A_BIST_DIN (stored(faults, a_bist_word, A_BIST_DIN)),
    .A_BIST_BM  (A_BIST_BM)
  );

endmodule


module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  import sram_fault_pkg::*;

  plan_t faults = '{default: '0};

  initial begin
    faults = plan($sformatf("%m"), 1'b1);
  end

  wire [7:0] a_word      = word(faults, 1'b0, A_ADDR);
  wire [7:0] a_bist_word = word(faults, 1'b0, A_BIST_ADDR);
  wire [7:0] b_word      = word(faults, 1'b1, B_ADDR);
  wire [7:0] b_bist_word = word(faults, 1'b1, B_BIST_ADDR);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (a_word),
    .A_DLY      (A_DLY),
    .A_DIN      (stored(faults, a_word, A_DIN)),
    .A_DOUT     (A_DOUT),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(a_bist_word),
    .A_BIST_DIN (stored(faults, a_bist_word, A_BIST_DIN)),
    .A_BIST_BM  (A_BIST_BM),
    .B_CLK      (B_CLK),
    .B_MEN      (B_MEN),
    .B_WEN      (B_WEN),
    .B_REN      (B_REN),
    .B_ADDR     (b_word),
    .B_DLY      (B_DLY),
    .B_DIN      (stored(faults, b_word, B_DIN)),
    .B_DOUT     (B_DOUT),
    .B_BM       (B_BM),
    .B_BIST_CLK (B_BIST_CLK),
    .B_BIST_EN  (B_BIST_EN),
    .B_BIST_MEN (B_BIST_MEN),
    .B_BIST_WEN (B_BIST_WEN),
    .B_BIST_REN (B_BIST_REN),
    .B_BIST_ADDR(b_bist_word),
    .B_BIST_DIN (stored(faults, b_bist_word, B_BIST_DIN)),
    .B_BIST_BM  (B_BIST_BM)
  );

endmodule
