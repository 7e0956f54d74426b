// March C- memory BIST over all nine SRAMs, both ports of the FIFO SRAMs included.
module mbist (
  input  logic        clk,               // core_clk
  input  logic        rst_n,
  input  logic        scan_en,

  // CONTROL
  input  logic        start,             // one cycle
  input  logic        read_gate,
  input  logic        write_gate,
  input  logic        read_active,
  input  logic        write_active,
  input  logic        rx_empty,
  input  logic        tx_empty,
  output logic        active,            // blocks FIFOs and gates, from acceptance to the end
  output logic        busy,
  output logic        done,
  output logic        refused,
  output logic        pass,
  output logic [10:0] fail,
  output logic [7:0]  fail_addr [11],
  output logic [10:0] fail_valid,
  output logic        fifo_reset,        // one cycle at the end, clears both FIFOs' pointers

  // SHARED BIST BUS
  output logic [10:0] bist_en,           // ports 0-3 coefficient, 4-6 tables, 7-8 rx A and B, 9-10 tx A and B
  output logic        bist_read,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_wdata,
  output logic        fifo_clock_select, // FIFO ports A on core_clk
  input  logic [31:0] bist_rdata [11]
);

  // single-port SRAMs and FIFO ports B first, then FIFO ports A on core_clk
  localparam logic [10:0] FIRST_PORTS  = 11'b101_0111_1111;
  localparam logic [10:0] SECOND_PORTS = 11'b010_1000_0000;

  // cycles of every step around the march runs
  localparam logic [5:0] ENABLE_AT     = 6'd1;
  localparam logic [5:0] RUN_AT        = 6'd3;
  localparam logic [5:0] DISABLE_AT    = 6'd4;
  localparam logic [5:0] SWITCH_AT     = 6'd6;
  localparam logic [5:0] SETTLED_AT    = 6'd63;
  localparam logic [2:0] LAST_ELEMENT  = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    RUN,
    DRAIN,
    SWITCH,
    FINISH
  } state_t;

  state_t      state;
  logic        second_pass;
  logic [5:0]  wait_count;
  logic [2:0]  element;
  logic [7:0]  step_addr;
  logic        second_op;
  logic        accept;
  logic        start_ok;
  logic        two_ops;
  logic        op_read;
  logic        op_data;
  logic        descending;
  logic        last_op;
  logic        data_bit;
  logic        read_1;
  logic        read_2;
  logic        data_1;
  logic        data_2;
  logic [7:0]  addr_1;
  logic [7:0]  addr_2;
  logic [7:0]  addr_3;
  logic [10:0] mismatch;
  logic [10:0] mismatch_q;
  logic        run_clk;
  logic        result_clk;

  assign start_ok = !read_gate && !write_gate && !read_active && !write_active && rx_empty && tx_empty;
  assign accept   = start && !active && start_ok;
  assign busy     = active;
  assign fail     = fail_valid;

  // MARCH C- ELEMENTS
  // 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  assign two_ops    = (element != 3'd0) && (element != LAST_ELEMENT);
  assign op_read    = two_ops ? !second_op : (element == LAST_ELEMENT);
  assign op_data    = two_ops && (second_op ^ !element[0]);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_op    = (element == LAST_ELEMENT) && (step_addr == 8'hFF);

  // SEQUENCER
  clock_gate u_run_gate (
    .clk        (clk),
    .enable     (active || start),
    .test_enable(scan_en),
    .gated_clk  (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      active            <= 1'b0;
      second_pass       <= 1'b0;
      wait_count        <= '0;
      element           <= '0;
      step_addr         <= '0;
      second_op         <= 1'b0;
      bist_en           <= '0;
      fifo_clock_select <= 1'b0;
    end else begin
      wait_count <= wait_count + 6'd1;
      case (state)
        IDLE: begin
          if (accept) begin
            state       <= PREPARE;
            active      <= 1'b1;
            second_pass <= 1'b0;
            wait_count  <= '0;
          end
        end
        PREPARE: begin
          if (wait_count == ENABLE_AT) begin
            bist_en <= second_pass ? SECOND_PORTS : FIRST_PORTS;
          end
          if (wait_count == RUN_AT) begin
            state     <= RUN;
            element   <= '0;
            step_addr <= '0;
            second_op <= 1'b0;
          end
        end
        RUN: begin
          wait_count <= '0;
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            step_addr <= step_addr + 8'd1;
            if (step_addr == 8'hFF) begin
              element <= element + 3'd1;
            end
            if (last_op) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (wait_count == DISABLE_AT) begin
            bist_en <= '0;
          end
          if (wait_count == SWITCH_AT) begin
            state             <= SWITCH;
            wait_count        <= '0;
            fifo_clock_select <= !second_pass;
          end
        end
        SWITCH: begin
          // The clock switch needs a few cycles of both clocks, so this waits 64 core cycles.
          if (wait_count == SETTLED_AT) begin
            wait_count  <= '0;
            second_pass <= 1'b1;
            if (second_pass) begin
              state <= FINISH;
            end else begin
              state <= PREPARE;
            end
          end
        end
        default: begin
          state  <= IDLE;
          active <= 1'b0;
        end
      endcase
    end
  end

  // on the free-running clock, because the sequencer clock stops with the end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_reset <= 1'b0;
    end else begin
      fifo_reset <= state == FINISH;
    end
  end

  // BUS AND COMPARE PIPELINE
  // The read register beside each SRAM holds the word two cycles after the read is on the bus.
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read  <= 1'b0;
      bist_write <= 1'b0;
      bist_addr  <= '0;
      data_bit   <= 1'b0;
      read_1     <= 1'b0;
      read_2     <= 1'b0;
      data_1     <= 1'b0;
      data_2     <= 1'b0;
      addr_1     <= '0;
      addr_2     <= '0;
      addr_3     <= '0;
      mismatch_q <= '0;
    end else begin
      bist_read  <= (state == RUN) && op_read;
      bist_write <= (state == RUN) && !op_read;
      bist_addr  <= descending ? ~step_addr : step_addr;
      data_bit   <= op_data;
      read_1     <= bist_read;
      read_2     <= read_1;
      data_1     <= data_bit;
      data_2     <= data_1;
      addr_1     <= bist_addr;
      addr_2     <= addr_1;
      addr_3     <= addr_2;
      mismatch_q <= mismatch;
    end
  end

  assign bist_wdata = {32{data_bit}};

  for (genvar p = 0; p < 11; p++) begin : g_compare
    assign mismatch[p] = read_2 && bist_en[p] && (bist_rdata[p] != {32{data_2}});
  end

  // RESULTS
  for (genvar p = 0; p < 11; p++) begin : g_fail
    logic       fail_clk;
    logic       failed;
    logic [7:0] first_addr;

    clock_gate u_fail_gate (
      .clk        (clk),
      .enable     (accept || (mismatch_q[p] && !failed)),
      .test_enable(scan_en),
      .gated_clk  (fail_clk)
    );

    always_ff @(posedge fail_clk or negedge rst_n) begin
      if (!rst_n) begin
        failed     <= 1'b0;
        first_addr <= '0;
      end else begin
        failed     <= !accept;
        first_addr <= accept ? 8'd0 : addr_3;
      end
    end

    assign fail_valid[p] = failed;
    assign fail_addr[p]  = first_addr;
  end

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (start || state == FINISH),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  // a refused start leaves everything else as it was
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      done    <= 1'b0;
      refused <= 1'b0;
      pass    <= 1'b0;
    end else if (state == FINISH) begin
      done <= 1'b1;
      pass <= fail_valid == '0;
    end else if (accept) begin
      done    <= 1'b0;
      refused <= 1'b0;
      pass    <= 1'b0;
    end else if (!active) begin
      refused <= 1'b1;
    end
  end

endmodule
