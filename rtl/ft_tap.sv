// IEEE 1149.1 test access port with IDCODE, BYPASS and the BIST and scan control registers.
module ft_tap #(
  parameter logic [3:0]  IDCODE_VERSION = 4'h1,
  parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000,
  parameter int SCAN_CHAINS = 24,
  parameter int SCAN_CHAIN_LENGTH = 0
) (
  input  logic       tap_tck,
  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,
  output logic       tap_tdo_en,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       bist_done,
  input  logic       bist_running,
  input  logic [8:0] bist_fail,
  output logic       bist_start_level,
  output logic       scan_update_level,
  output logic       scan_req_hold_tck,
  output logic       scan_cg_force_tck
);

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0] IR_IDCODE    = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_SCAN_CTRL = 4'b1001;

  localparam logic [15:0] IDCODE_PART = 16'h4d46;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  tms_history;   // the four previous TMS samples
  logic        tap_reset;     // five TMS samples high, counting this edge
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [12:0] status;        // {test_mode, scan_en, fail, running, done} in the TCK domain
  logic        status_done;
  logic        status_running;
  logic [8:0]  status_fail;
  logic        pin_test_mode;
  logic        pin_scan_en;
  logic [3:0]  id_version;
  logic [10:0] id_manufacturer;
  logic [31:0] idcode;
  logic [31:0] bist_capture;
  logic [31:0] scan_capture;

  // STATE REGISTER
  // The state flops have no reset, so five TMS samples high force Test-Logic-Reset whatever state they hold;
  // this also settles an unknown state in a four-state simulation.
  assign tap_reset = &{tms_history, tap_tms};

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_tck) begin
    tms_history <= {tms_history[2:0], tap_tms};
    state <= tap_reset ? TEST_LOGIC_RESET : state_next;
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tap_tck) begin
    if (tap_reset || state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // STATUS FROM THE CORE AND PINS
  ft_sync2 #(
    .WIDTH       (13),
    .RESET_VALUE (13'd0)
  ) u_status_sync (
    .clk (tap_tck),
    .rst (1'b0),
    .d   ({test_mode, scan_en, bist_fail, bist_running, bist_done}),
    .q   (status)
  );

  assign {pin_test_mode, pin_scan_en, status_fail, status_running, status_done} = status;

  // IDENTIFICATION
  // Version and manufacturer come from tie-cell pairs, so that a revision of the hardened block can change them
  // in metal. Part number and marker bit stay in the logic.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_version
    ft_id_bit #(.VALUE(IDCODE_VERSION[bit_index])) u_bit (.value(id_version[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_manufacturer
    ft_id_bit #(.VALUE(IDCODE_MANUFACTURER[bit_index])) u_bit (.value(id_manufacturer[bit_index]));
  end

  assign idcode = {id_version, IDCODE_PART, id_manufacturer, 1'b1};

  // DATA REGISTERS
  // One shift register serves every instruction; TDI enters at the top bit of the selected length.
  assign bist_capture = {20'd0, status_fail, status_running, status_done, 1'b0};
  assign scan_capture = {12'd0, 11'(SCAN_CHAIN_LENGTH), 5'(SCAN_CHAINS), pin_scan_en, pin_test_mode,
                         scan_cg_force_tck, scan_req_hold_tck};

  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:    dr_shift <= idcode;
        IR_BIST_CTRL: dr_shift <= bist_capture;
        IR_SCAN_CTRL: dr_shift <= scan_capture;
        default:      dr_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:    dr_shift <= {tap_tdi, dr_shift[31:1]};
        IR_BIST_CTRL: dr_shift[11:0] <= {tap_tdi, dr_shift[11:1]};
        IR_SCAN_CTRL: dr_shift[23:0] <= {tap_tdi, dr_shift[23:1]};
        default:      dr_shift[0] <= tap_tdi;
      endcase
    end
  end

  // UPDATE EVENTS
  // Each event is a level high for exactly one TCK period, so the core sees it through a plain synchronizer.
  // An event is raised only when Update-DR goes on to Run-Test/Idle: a TMS reset from Exit1-DR or Exit2-DR passes
  // through Update-DR with TMS high and must start nothing.
  always_ff @(posedge tap_tck) begin
    if (tap_reset) begin
      bist_start_level <= 1'b0;
      scan_update_level <= 1'b0;
    end else begin
      bist_start_level <= state == UPDATE_DR && !tap_tms && ir == IR_BIST_CTRL && dr_shift[0];
      scan_update_level <= state == UPDATE_DR && !tap_tms && ir == IR_SCAN_CTRL;
    end
  end

  always_ff @(posedge tap_tck) begin
    if (tap_reset || state == TEST_LOGIC_RESET) begin
      scan_req_hold_tck <= 1'b0;
      scan_cg_force_tck <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_SCAN_CTRL) begin
      scan_req_hold_tck <= dr_shift[0];
      scan_cg_force_tck <= dr_shift[1];
    end
  end

  // TEST DATA OUTPUT
  always_ff @(negedge tap_tck) begin
    tap_tdo <= state == SHIFT_IR ? ir_shift[0] : dr_shift[0];
    tap_tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
  end

endmodule
