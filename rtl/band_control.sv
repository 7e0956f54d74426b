// Band load and store between the equalizer taps and the coefficient SRAMs, and register access to them.
module band_control #(
  parameter int EQ_TAPS = 11
) (
  input  logic        clk,               // core_clk
  input  logic        rst_n,
  input  logic        scan_en,

  // COMMANDS from reg_file
  input  logic        band_load,         // one cycle
  input  logic        band_store,        // one cycle
  input  logic [5:0]  band,
  input  logic        read_busy,         // read_gate or read_active
  input  logic        mbist_active,
  output logic        band_busy,
  output logic        band_refused_pulse, // in the cycle of the refused command

  // TAP REGISTER ACCESS from reg_file, request held until the acknowledge
  input  logic        tap_req,
  input  logic        tap_req_write,
  input  logic [3:0]  tap_req_index,
  input  logic [15:0] tap_req_wdata,
  output logic        tap_ack,
  output logic        tap_refused,
  output logic [15:0] tap_req_rdata,

  // MEMORY REGISTER ACCESS to memories 0 to 3, request held until the acknowledge
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [1:0]  mem_ram,
  input  logic [7:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_ack,
  output logic        mem_refused,
  output logic [31:0] mem_rdata,

  // TAP PORT of read_path
  output logic        tap_write,
  output logic [3:0]  tap_index,
  output logic [15:0] tap_wdata,
  input  logic [15:0] tap_rdata,

  // COEFFICIENT SRAMS, functional ports
  output logic [3:0]  coef_read,
  output logic [3:0]  coef_write,
  output logic [7:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic [31:0] coef_rdata [4]
);

  // the SRAM read register holds a word two cycles after its read
  localparam int READ_LATENCY = 2;
  localparam int LOAD_LAST    = EQ_TAPS + READ_LATENCY - 1;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    STORE,
    MEM_READ
  } state_t;

  state_t      state;
  logic [4:0]  step;
  logic [3:0]  read_tap;
  logic [3:0]  write_tap;
  logic        command_ok;
  logic        load_start;
  logic        store_start;
  logic        mem_start_read;
  logic        step_clk;

  assign command_ok         = !read_busy && !mbist_active;
  assign load_start         = (state == IDLE) && band_load && command_ok;
  assign store_start        = (state == IDLE) && band_store && command_ok;
  assign band_refused_pulse = (state == IDLE) && (band_load || band_store) && !command_ok;
  assign band_busy          = (state == LOAD) || (state == STORE);
  assign mem_start_read     = (state == IDLE) && mem_req && !mem_write && !mbist_active;

  // STEP COUNTER
  clock_gate u_step_gate (
    .clk        (clk),
    .enable     (state != IDLE || load_start || store_start || mem_start_read),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (state == IDLE) begin
      step <= '0;
    end else begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (load_start) begin
            state <= LOAD;
          end else if (store_start) begin
            state <= STORE;
          end else if (mem_start_read) begin
            state <= MEM_READ;
          end
        end
        LOAD: begin
          if (step == 5'(LOAD_LAST)) begin
            state <= IDLE;
          end
        end
        STORE: begin
          if (step == 5'(EQ_TAPS - 1)) begin
            state <= IDLE;
          end
        end
        default: begin
          if (step == 5'(READ_LATENCY - 1)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Load reads one SRAM per cycle and writes each tap two cycles later,
  // so every read register is used before that SRAM is read again.
  assign read_tap        = step[3:0];
  assign write_tap       = (state == LOAD) ? step[3:0] - 4'(READ_LATENCY) : step[3:0];

  // TAP PORT
  always_comb begin
    tap_write = 1'b0;
    tap_index = tap_req_index;
    tap_wdata = tap_req_wdata;
    case (state)
      LOAD: begin
        tap_write = step >= 5'(READ_LATENCY);
        tap_index = write_tap;
        tap_wdata = coef_rdata[write_tap[1:0]][15:0];
      end
      STORE: begin
        tap_index = write_tap;
      end
      IDLE: begin
        tap_write = tap_req && tap_req_write && !read_busy;
      end
      default: begin
      end
    endcase
  end

  assign tap_ack       = (state == IDLE) && tap_req;
  assign tap_refused   = tap_req_write && read_busy;
  assign tap_req_rdata = tap_rdata;

  // COEFFICIENT SRAMS
  always_comb begin
    coef_read  = '0;
    coef_write = '0;
    coef_addr  = mem_addr;
    coef_wdata = mem_wdata;
    case (state)
      LOAD: begin
        coef_read[read_tap[1:0]] = step < 5'(EQ_TAPS);
        coef_addr                = {band, read_tap[3:2]};
      end
      STORE: begin
        coef_write[write_tap[1:0]] = 1'b1;
        coef_addr                  = {band, write_tap[3:2]};
        coef_wdata                 = {16'd0, tap_rdata};
      end
      IDLE: begin
        coef_read[mem_ram]  = mem_start_read;
        coef_write[mem_ram] = mem_req && mem_write && !mbist_active;
      end
      default: begin
      end
    endcase
  end

  // MEMORY ACCESS
  assign mem_ack     = ((state == IDLE) && mem_req && (mem_write || mbist_active))
                       || ((state == MEM_READ) && step == 5'(READ_LATENCY - 1));
  assign mem_refused = mbist_active;
  assign mem_rdata   = coef_rdata[mem_ram];

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(band_busy && (tap_req || mem_req)));
    end
  end

endmodule
