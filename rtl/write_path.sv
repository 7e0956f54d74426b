// Write path: marks and spaces from channel bits, pulse-strategy lookup, laser words to the laser FIFO.
module write_path (
  input  logic        clk,               // core_clk, free running
  input  logic        rst_n,             // core reset, synchronized
  input  logic        scan_en,

  // CONTROL
  input  logic        write_gate,
  input  logic [15:0] write_words,
  input  logic [1:0]  zone,
  input  logic        mbist_active,

  // RECEIVE FIFO, core side
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        rx_ready,
  output logic        rx_flush,          // discard contents and block, level
  input  logic        rx_reset_seen,     // host domain was reset since write start, level from rx_fifo

  // LASER FIFO, write side
  output logic        laser_wr_valid,
  output logic [11:0] laser_wr_data,     // {last, level[1:0], trail[3:0], lead[3:0], gate}
  input  logic        laser_wr_full,
  input  logic        laser_fifo_empty,  // both sides agree the FIFO is empty, core view
  input  logic        chan_finished,     // laser_out sent the last word or underran, synchronized
  input  logic        chan_underrun,     // laser_out underran, synchronized
  input  logic        chan_reset_seen,   // channel domain was reset since write start, level

  // STATUS
  output logic        write_active,
  output logic        write_done_pulse,
  output logic        write_underrun_pulse,
  output logic        write_reset_pulse,

  // PULSE TABLE SRAMS (lead, trail, power), functional ports
  output logic [2:0]  table_read,
  output logic [2:0]  table_write,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic [31:0] table_rdata [3],

  // REGISTER ACCESS to memories 4 to 6
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [1:0]  mem_table,         // 0 lead, 1 trail, 2 power
  input  logic [7:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_ack,
  output logic        mem_refused,
  output logic [31:0] mem_rdata
);

  localparam int WINDOW = 10;            // current bit and nine bits of look-ahead
  localparam int QUEUE_DEPTH = 5;        // three pipeline stages, the queued word and one more

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_RUN,
    ST_DRAIN,
    ST_HOLD
  } state_t;

  typedef enum logic [1:0] {
    END_ABORT,
    END_DONE,
    END_UNDERRUN,
    END_RESET
  } end_t;

  typedef enum logic [1:0] {
    MEM_IDLE,
    MEM_ISSUE,
    MEM_WAIT,
    MEM_ACK
  } mem_state_t;

  // CONTROL
  state_t      state;
  end_t        end_cause;
  end_t        end_next;
  logic        root_clk;
  logic        running;
  logic        starting;
  logic        ending;
  logic        drained;

  // WORD SUPPLY
  logic [15:0] words_left;
  logic [31:0] next_word;
  logic        next_full;
  logic [31:0] current_word;
  logic [5:0]  current_count;
  logic        word_load;
  logic        current_load;
  logic        record_end;
  logic        bit_ready;
  logic        take_bit;
  logic        next_word_clk;

  // WINDOW, bit 0 is the bit under analysis
  logic [WINDOW-1:0] window_bit;
  logic [WINDOW-1:0] window_end;         // position lies past the record end
  logic [WINDOW-1:0] window_bit_next;
  logic [WINDOW-1:0] window_end_next;
  logic [3:0]        window_count;
  logic [3:0]        insert_position;
  logic              analysis_valid;
  logic              advance;

  // RUNS
  logic        previous_bit;
  logic [3:0]  space_count;              // spaces since the last mark, held at 9
  logic [2:0]  mark_class;
  logic        first_bit;
  logic        last_bit;
  logic [3:0]  mark_length;              // held at 9
  logic [3:0]  space_after;              // held at 9
  logic [2:0]  length_class;
  logic [2:0]  before_class;
  logic [2:0]  after_class;
  logic [2:0]  current_mark_class;
  logic [7:0]  lead_address;
  logic [7:0]  trail_address;
  logic        lead_read;
  logic        trail_read;
  logic        trail_pending;
  logic [7:0]  trail_pending_address;

  // PIPELINE, stage n holds a bit n cycles after its analysis
  logic [3:1]  stage_valid;
  logic [3:1]  stage_gate;
  logic [3:1]  stage_first;
  logic [3:1]  stage_last;
  logic [3:1]  stage_record_last;
  logic [3:0]  lead_hold;
  logic [3:0]  trail_hold;
  logic [1:0]  power_hold;
  logic [3:0]  stage_lead;
  logic [3:0]  stage_trail;
  logic [1:0]  stage_level;
  logic        credit;
  logic [3:0]  occupancy_next;

  // OUTPUT QUEUE
  logic [11:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        push;
  logic        pop;

  // MEMORY ACCESS
  mem_state_t  mem_state;
  logic        mem_accept;
  logic        mem_clk;
  logic        mem_write_held;
  logic [1:0]  mem_table_held;
  logic [7:0]  mem_addr_held;
  logic [31:0] mem_wdata_held;
  logic        mem_refuse_held;
  logic        mem_skip;                 // refused or memory 7, no SRAM access
  logic        mem_refuse;
  logic        mem_issue;

  function automatic logic [2:0] run_class(input logic [3:0] length);
    if (length >= 4'd2 && length <= 4'd8) begin
      return 3'(length - 4'd2);
    end
    return 3'd7;
  endfunction

  function automatic logic [2:0] wrap_increment(input logic [2:0] index);
    return (index == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // ROOT GATE
  clock_gate u_root_gate (
    .clk        (clk),
    .enable     (state != ST_IDLE || write_gate || mem_req || mem_state != MEM_IDLE),
    .test_enable(scan_en),
    .gated_clk  (root_clk)
  );

  // SEQUENCE
  assign running = state == ST_RUN;
  assign write_active = state == ST_RUN || state == ST_DRAIN;
  assign rx_flush = state == ST_DRAIN || state == ST_HOLD;
  assign starting = state == ST_IDLE && write_gate && !mbist_active && !mem_req && mem_state == MEM_IDLE
                 && !chan_finished && !chan_underrun && laser_fifo_empty;

  // A reset on the other side can leave words that laser_out never starts on, so that end does not wait for them.
  assign drained = laser_fifo_empty || end_cause == END_RESET;

  always_comb begin
    ending = 1'b1;
    end_next = END_DONE;
    if (rx_reset_seen || chan_reset_seen) begin
      end_next = END_RESET;
    end else if (!write_gate) begin
      end_next = END_ABORT;
    end else if (chan_underrun) begin
      end_next = END_UNDERRUN;
    end else if (!chan_finished) begin
      ending = 1'b0;
    end
  end

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      state                <= ST_IDLE;
      end_cause            <= END_DONE;
      write_done_pulse     <= 1'b0;
      write_underrun_pulse <= 1'b0;
      write_reset_pulse    <= 1'b0;
    end else begin
      write_done_pulse     <= 1'b0;
      write_underrun_pulse <= 1'b0;
      write_reset_pulse    <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (starting && write_words == 16'd0) begin
            state     <= ST_DRAIN;
            end_cause <= END_DONE;
          end else if (starting) begin
            state <= ST_RUN;
          end
        end
        ST_RUN: begin
          if (ending) begin
            state     <= ST_DRAIN;
            end_cause <= end_next;
          end
        end
        ST_DRAIN: begin
          if (drained) begin
            state                <= ST_HOLD;
            write_done_pulse     <= end_cause == END_DONE;
            write_underrun_pulse <= end_cause == END_UNDERRUN;
            write_reset_pulse    <= end_cause == END_RESET;
          end
        end
        default: begin
          if (!write_gate) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // WORD SUPPLY
  assign rx_ready = running && !next_full && words_left != 16'd0;
  assign word_load = rx_valid && rx_ready;
  assign record_end = words_left == 16'd0 && !next_full && current_count == 6'd0;
  assign bit_ready = current_count != 6'd0 || record_end;
  assign take_bit = running && bit_ready && (window_count != 4'(WINDOW) || advance);
  assign current_load = next_full && (current_count == 6'd0 || (current_count == 6'd1 && take_bit));

  clock_gate u_next_word_gate (
    .clk        (root_clk),
    .enable     (word_load),
    .test_enable(scan_en),
    .gated_clk  (next_word_clk)
  );

  always_ff @(posedge next_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
    end else begin
      next_word <= rx_data;
    end
  end

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left    <= '0;
      next_full     <= 1'b0;
      current_word  <= '0;
      current_count <= '0;
    end else if (starting) begin
      words_left    <= write_words;
      next_full     <= 1'b0;
      current_count <= '0;
    end else begin
      if (word_load) begin
        words_left <= words_left - 16'd1;
        next_full  <= 1'b1;
      end else if (current_load) begin
        next_full <= 1'b0;
      end
      if (current_load) begin
        current_word  <= next_word;
        current_count <= 6'd32;
      end else if (take_bit && current_count != 6'd0) begin
        current_word  <= current_word >> 1;
        current_count <= current_count - 6'd1;
      end
    end
  end

  // WINDOW
  assign analysis_valid = running && window_count == 4'(WINDOW) && !window_end[0];
  assign advance = analysis_valid && credit;
  assign insert_position = window_count - {3'd0, advance};

  // past the record end the window fills with spaces marked as end
  always_comb begin
    window_bit_next = window_bit;
    window_end_next = window_end;
    if (advance) begin
      window_bit_next = window_bit >> 1;
      window_end_next = window_end >> 1;
    end
    if (take_bit) begin
      window_bit_next[insert_position] = current_word[0] && !record_end;
      window_end_next[insert_position] = record_end;
    end
  end

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_bit   <= '0;
      window_end   <= '0;
      window_count <= '0;
    end else if (starting) begin
      window_count <= '0;
    end else begin
      window_bit   <= window_bit_next;
      window_end   <= window_end_next;
      window_count <= window_count + {3'd0, take_bit} - {3'd0, advance};
    end
  end

  // RUNS
  assign first_bit = window_bit[0] && !previous_bit;
  assign last_bit = window_bit[0] && !window_bit[1];

  always_comb begin
    mark_length = 4'd9;
    for (int position = 8; position >= 1; position--) begin
      if (!window_bit[position]) begin
        mark_length = 4'(position);
      end
    end
  end

  always_comb begin
    space_after = 4'd9;
    for (int position = 9; position >= 1; position--) begin
      if (window_bit[position] || window_end[position]) begin
        space_after = 4'(position - 1);
      end
    end
  end

  assign length_class = run_class(mark_length);
  assign before_class = run_class(space_count);
  assign after_class = run_class(space_after);
  assign current_mark_class = first_bit ? length_class : mark_class;
  assign lead_address = {zone, before_class, length_class};
  assign trail_address = {zone, after_class, current_mark_class};

  // A one-bit mark needs both lookups; its trail read goes into the next cycle, whose bit is a space.
  assign lead_read = advance && first_bit;
  assign trail_read = advance && last_bit && !first_bit;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_bit          <= 1'b0;
      space_count           <= '0;
      mark_class            <= '0;
      trail_pending         <= 1'b0;
      trail_pending_address <= '0;
    end else if (starting) begin
      previous_bit  <= 1'b0;
      space_count   <= '0;
      trail_pending <= 1'b0;
    end else begin
      trail_pending <= lead_read && last_bit;
      if (lead_read) begin
        mark_class            <= length_class;
        trail_pending_address <= trail_address;
      end
      if (advance) begin
        previous_bit <= window_bit[0];
        if (window_bit[0]) begin
          space_count <= '0;
        end else if (space_count != 4'd9) begin
          space_count <= space_count + 4'd1;
        end
      end
    end
  end

  // TABLE PORT
  assign mem_issue = mem_state == MEM_ISSUE;

  always_comb begin
    table_read = '0;
    table_write = '0;
    table_addr = trail_pending ? trail_pending_address : (first_bit ? lead_address : trail_address);
    table_wdata = mem_wdata_held;
    if (mem_issue) begin
      table_read[mem_table_held] = !mem_write_held;
      table_write[mem_table_held] = mem_write_held;
      table_addr = mem_addr_held;
    end else begin
      table_read[0] = lead_read;
      table_read[1] = trail_read || trail_pending;
      table_read[2] = lead_read;
    end
  end

  // PIPELINE
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid       <= '0;
      stage_gate        <= '0;
      stage_first       <= '0;
      stage_last        <= '0;
      stage_record_last <= '0;
    end else if (!running) begin
      stage_valid <= '0;
    end else begin
      stage_valid       <= {stage_valid[2:1], advance};
      stage_gate        <= {stage_gate[2:1], window_bit[0]};
      stage_first       <= {stage_first[2:1], first_bit};
      stage_last        <= {stage_last[2:1], last_bit};
      stage_record_last <= {stage_record_last[2:1], window_end[1]};
    end
  end

  // read data arrive in stage 2, or in stage 3 for the trail of a one-bit mark
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_hold  <= '0;
      trail_hold <= '0;
      power_hold <= '0;
    end else begin
      if (stage_valid[2] && stage_first[2]) begin
        lead_hold  <= table_rdata[0][3:0];
        power_hold <= table_rdata[2][1:0];
      end
      if (stage_valid[2] && stage_last[2]) begin
        trail_hold <= table_rdata[1][3:0];
      end
    end
  end

  assign stage_lead = stage_first[3] ? lead_hold : 4'd0;
  assign stage_level = stage_gate[3] ? power_hold : 2'd0;

  always_comb begin
    stage_trail = 4'd0;
    if (stage_last[3] && stage_first[3]) begin
      stage_trail = table_rdata[1][3:0];
    end else if (stage_last[3]) begin
      stage_trail = trail_hold;
    end
  end

  // Credit for the next cycle counts every word already owed to the queue, so no stage ever waits.
  assign occupancy_next = {1'b0, queue_count} - {3'd0, pop}
                        + {3'd0, stage_valid[3]} + {3'd0, stage_valid[2]} + {3'd0, stage_valid[1]} + {3'd0, advance};

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b1;
    end else if (!running) begin
      credit <= 1'b1;
    end else begin
      credit <= occupancy_next < 4'(QUEUE_DEPTH);
    end
  end

  // OUTPUT QUEUE
  assign push = running && stage_valid[3];
  assign pop = running && queue_count != 3'd0 && !laser_wr_full;
  assign laser_wr_valid = running && queue_count != 3'd0;
  assign laser_wr_data = queue[queue_head];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [11:0] entry_word;

    clock_gate u_entry_gate (
      .clk        (root_clk),
      .enable     (push && queue_tail == 3'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_word <= '0;
      end else begin
        entry_word <= {stage_record_last[3], stage_level, stage_trail, stage_lead, stage_gate[3]};
      end
    end

    assign queue[entry] = entry_word;
  end

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else if (!running) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= wrap_increment(queue_tail);
      end
      if (pop) begin
        queue_head <= wrap_increment(queue_head);
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // MEMORY ACCESS
  // Pulse tables are refused during a write and during MBIST; memory 7 reads 0.
  assign mem_accept = mem_state == MEM_IDLE && mem_req;
  assign mem_refuse = write_active || mbist_active;
  assign mem_ack = mem_state == MEM_ACK;
  assign mem_refused = mem_refuse_held;
  assign mem_rdata = (mem_skip || mem_write_held) ? 32'd0 : table_rdata[mem_table_held];

  clock_gate u_mem_gate (
    .clk        (root_clk),
    .enable     (mem_accept),
    .test_enable(scan_en),
    .gated_clk  (mem_clk)
  );

  always_ff @(posedge mem_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_write_held  <= 1'b0;
      mem_table_held  <= '0;
      mem_addr_held   <= '0;
      mem_wdata_held  <= '0;
      mem_refuse_held <= 1'b0;
      mem_skip        <= 1'b0;
    end else begin
      mem_write_held  <= mem_write;
      mem_table_held  <= mem_table;
      mem_addr_held   <= mem_addr;
      mem_wdata_held  <= mem_wdata;
      mem_refuse_held <= mem_refuse;
      mem_skip        <= mem_refuse || mem_table == 2'd3;
    end
  end

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_state <= MEM_IDLE;
    end else begin
      case (mem_state)
        MEM_IDLE: begin
          if (mem_req && (mem_refuse || mem_table == 2'd3)) begin
            mem_state <= MEM_ACK;
          end else if (mem_req) begin
            mem_state <= MEM_ISSUE;
          end
        end
        MEM_ISSUE: mem_state <= MEM_WAIT;
        MEM_WAIT:  mem_state <= MEM_ACK;
        default:   mem_state <= MEM_IDLE;
      endcase
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(trail_pending && (lead_read || trail_read)));
  assert property (@(posedge clk) disable iff (!rst_n) !(mem_issue && (lead_read || trail_read || trail_pending)));
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && queue_count == 3'(QUEUE_DEPTH)));

endmodule
