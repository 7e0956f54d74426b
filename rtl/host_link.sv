// Host link: packet framing on both byte links, host-domain registers and FIFO host ports.
module host_link (
  input  logic        clk,               // host_clk
  input  logic        rst_n,             // host reset, synchronized
  input  logic        core_in_reset,     // core domain reset, synchronized to host_clk
  input  logic        scan_en,

  // PINS
  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  output logic        rx_ready,
  output logic [7:0]  tx_data,
  output logic        tx_valid,
  input  logic        tx_ready,

  // RECEIVE FIFO, host side
  output logic        rxf_wr_valid,
  output logic [31:0] rxf_wr_data,
  input  logic [8:0]  rxf_free_words,
  input  logic        rxf_blocked,

  // TRANSMIT FIFO, host side
  input  logic        txf_item_valid,
  input  logic        txf_item_end,
  input  logic [31:0] txf_item_data,
  output logic        txf_item_ready,

  // REGISTER REQUESTS to the core
  output logic        req_valid,         // level until req_done
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        req_done,          // one cycle
  input  logic [31:0] req_rdata
);

  localparam logic [7:0] HEADER_WRITE    = 8'h10;
  localparam logic [7:0] HEADER_READ     = 8'h11;
  localparam logic [7:0] HEADER_BITS     = 8'h20;
  localparam logic [7:0] HEADER_DATA     = 8'h91;
  localparam logic [7:0] HEADER_DETECTED = 8'hA0;
  localparam logic [7:0] HEADER_END      = 8'hA1;

  typedef enum logic [2:0] {
    RX_HEADER,
    RX_ADDR,
    RX_DATA,
    RX_LENGTH,
    RX_PAYLOAD,
    RX_REQUEST
  } rx_state_t;

  rx_state_t   rx_state;
  logic [1:0]  wake_count;
  logic        awake;
  logic        take;
  logic        packet_write;
  logic [7:0]  addr;
  logic [31:0] word;
  logic [7:0]  bytes_left;
  logic        storing;
  logic        length_ok;
  logic        room;
  logic        word_shift;
  logic        addr_clk;
  logic        word_clk;
  logic        count_clk;
  logic        local_access;
  logic        request_ready;
  logic        local_done;
  logic        request_finish;
  logic        rx_overflow;
  logic        bad_header;
  logic        bad_length;
  logic        set_overflow;
  logic        set_header;
  logic        set_length;
  logic        clear_flags;
  logic        flag_clk;
  logic        rx_blocked;
  logic [31:0] local_rdata;
  logic        response_valid;
  logic        response_fill;
  logic [7:0]  response_addr;
  logic [31:0] response_data;
  logic        response_clk;
  logic [47:0] tx_shift;
  logic [2:0]  tx_left;
  logic        tx_load;
  logic        tx_advance;
  logic        tx_clk;

  // WAKE-UP after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_count <= '0;
    end else if (core_in_reset) begin
      wake_count <= '0;
    end else if (!awake) begin
      wake_count <= wake_count + 2'd1;
    end
  end

  assign awake    = wake_count == 2'd3;
  // core_in_reset rises asynchronously, so it also masks the ready directly
  assign rx_ready = awake && !core_in_reset && (rx_state != RX_REQUEST);
  assign take     = rx_valid && rx_ready;

  // RECEIVE FRAMING
  assign length_ok = (rx_data != 8'd0) && (rx_data <= 8'd64) && (rx_data[1:0] == 2'd0);
  assign room      = ({3'd0, rx_data[7:2]} <= rxf_free_words) && !rxf_blocked && !core_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_state     <= RX_HEADER;
      packet_write <= 1'b0;
      storing      <= 1'b0;
    end else begin
      case (rx_state)
        RX_HEADER: begin
          if (take && (rx_data == HEADER_WRITE || rx_data == HEADER_READ)) begin
            rx_state     <= RX_ADDR;
            packet_write <= rx_data == HEADER_WRITE;
          end else if (take && rx_data == HEADER_BITS) begin
            rx_state <= RX_LENGTH;
          end
        end
        RX_ADDR: begin
          if (take && packet_write) begin
            rx_state <= RX_DATA;
          end else if (take) begin
            rx_state <= RX_REQUEST;
          end
        end
        RX_DATA: begin
          if (take && bytes_left == 8'd1) begin
            rx_state <= RX_REQUEST;
          end
        end
        RX_LENGTH: begin
          if (take && rx_data == 8'd0) begin
            rx_state <= RX_HEADER;
          end else if (take) begin
            rx_state <= RX_PAYLOAD;
            storing  <= length_ok && room;
          end
        end
        RX_PAYLOAD: begin
          if (take && bytes_left == 8'd1) begin
            rx_state <= RX_HEADER;
          end
          // a core reset empties the FIFO, so the rest of the packet is dropped
          if (core_in_reset) begin
            storing <= 1'b0;
          end
        end
        default: begin
          if (request_finish || core_in_reset) begin
            rx_state <= RX_HEADER;
          end
        end
      endcase
    end
  end

  // byte counter
  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_left <= '0;
    end else if (rx_state == RX_LENGTH) begin
      bytes_left <= rx_data;
    end else if (rx_state == RX_ADDR) begin
      bytes_left <= 8'd4;
    end else begin
      bytes_left <= bytes_left - 8'd1;
    end
  end

  // address
  clock_gate u_addr_gate (
    .clk        (clk),
    .enable     (take && rx_state == RX_ADDR),
    .test_enable(scan_en),
    .gated_clk  (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr <= '0;
    end else begin
      addr <= rx_data;
    end
  end

  // data word, first byte in the low bits
  assign word_shift = take && (rx_state == RX_DATA || (rx_state == RX_PAYLOAD && storing));

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (word_shift),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= {rx_data, word[31:8]};
    end
  end

  // The word is written in the cycle after its last byte, before the next byte shifts in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxf_wr_valid <= 1'b0;
    end else begin
      rxf_wr_valid <= word_shift && rx_state == RX_PAYLOAD && bytes_left[1:0] == 2'd1;
    end
  end

  assign rxf_wr_data = word;

  // REGISTER REQUESTS
  assign local_access   = addr < 8'h10;
  assign request_ready  = packet_write || !response_valid;
  assign local_done     = (rx_state == RX_REQUEST) && local_access && request_ready;
  assign req_valid      = (rx_state == RX_REQUEST) && !local_access && request_ready && !core_in_reset;
  assign req_write      = packet_write;
  assign req_addr       = addr;
  assign req_wdata      = word;
  assign request_finish = local_done || (req_valid && req_done);

  // LINK REGISTERS
  assign rx_blocked = rxf_blocked || core_in_reset;

  always_comb begin
    case (addr)
      8'h00:   local_rdata = {27'd0, rx_blocked, 1'b0, bad_length, bad_header, rx_overflow};
      8'h02:   local_rdata = {23'd0, rxf_free_words};
      default: local_rdata = '0;
    endcase
  end

  assign set_header   = take && rx_state == RX_HEADER && rx_data != HEADER_WRITE && rx_data != HEADER_READ
                        && rx_data != HEADER_BITS;
  assign set_length   = take && rx_state == RX_LENGTH && !length_ok;
  assign set_overflow = (take && rx_state == RX_LENGTH && length_ok && !room)
                        || (rx_state == RX_PAYLOAD && storing && core_in_reset);
  assign clear_flags  = local_done && packet_write && addr == 8'h01;

  clock_gate u_flag_gate (
    .clk        (clk),
    .enable     (set_header || set_length || set_overflow || clear_flags),
    .test_enable(scan_en),
    .gated_clk  (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_overflow <= 1'b0;
      bad_header  <= 1'b0;
      bad_length  <= 1'b0;
    end else begin
      rx_overflow <= set_overflow || (rx_overflow && !(clear_flags && word[0]));
      bad_header  <= set_header || (bad_header && !(clear_flags && word[1]));
      bad_length  <= set_length || (bad_length && !(clear_flags && word[2]));
    end
  end

  // READ RESPONSE, one waiting packet
  assign response_fill = (local_done && !packet_write) || (req_valid && req_done && !packet_write);

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_fill),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_addr <= '0;
      response_data <= '0;
    end else begin
      response_addr <= addr;
      response_data <= local_access ? local_rdata : req_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (response_fill) begin
      response_valid <= 1'b1;
    end else if (tx_load) begin
      response_valid <= 1'b0;
    end
  end

  // TRANSMIT
  // A waiting read response goes ahead of detected bits at every packet boundary.
  assign tx_load        = (!tx_valid || (tx_ready && tx_left == 3'd1)) && (response_valid || txf_item_valid);
  assign tx_advance     = tx_valid && tx_ready;
  assign txf_item_ready = tx_load && !response_valid;
  assign tx_data        = tx_shift[7:0];

  clock_gate u_tx_gate (
    .clk        (clk),
    .enable     (tx_load || tx_advance),
    .test_enable(scan_en),
    .gated_clk  (tx_clk)
  );

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_shift <= '0;
    end else if (tx_load && response_valid) begin
      tx_shift <= {response_data, response_addr, HEADER_DATA};
    end else if (tx_load && txf_item_end) begin
      tx_shift <= {32'd0, txf_item_data[7:0], HEADER_END};
    end else if (tx_load) begin
      tx_shift <= {8'd0, txf_item_data, HEADER_DETECTED};
    end else begin
      tx_shift <= {8'd0, tx_shift[47:8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_left  <= '0;
      tx_valid <= 1'b0;
    end else if (tx_load) begin
      tx_left  <= response_valid ? 3'd6 : txf_item_end ? 3'd2 : 3'd5;
      tx_valid <= 1'b1;
    end else if (tx_advance) begin
      tx_left  <= tx_left - 3'd1;
      tx_valid <= tx_left != 3'd1;
    end
  end

endmodule
