// Simulation model of the 256x128 macro, writing data as given, not ORed, with planted storage faults.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter int BITS = 128;
  parameter int WORD_DEPTH = 256;
  parameter int ADDR_WIDTH = 8;

  output logic [BITS-1:0]       rd_out;
  input  logic [ADDR_WIDTH-1:0] addr_in;
  input  logic                  we_in;
  input  logic [BITS-1:0]       wd_in;
  input  logic                  clk;
  input  logic                  ce_in;

  localparam int MAX_FAULTS = 8;

  localparam int FAULT_SA0 = 0;
  localparam int FAULT_SA1 = 1;
  localparam int FAULT_TF_RISE = 2;
  localparam int FAULT_TF_FALL = 3;
  localparam int FAULT_AF = 4;
  localparam int FAULT_CFID = 5;

  logic [BITS-1:0] memory [WORD_DEPTH];

  // PLANTED FAULTS
  int fault_count = 0;
  int fault_kind [MAX_FAULTS];
  int fault_row [MAX_FAULTS];     // faulty cell, aggressor, or the row that an aliased address reaches
  int fault_bit [MAX_FAULTS];
  int fault_row2 [MAX_FAULTS];    // victim, or the aliased address
  int fault_bit2 [MAX_FAULTS];
  bit fault_rising [MAX_FAULTS];  // coupling: aggressor transition
  bit fault_value [MAX_FAULTS];   // coupling: value forced into the victim

  // Fields of one +ram_fault entry, as split by plant
  localparam int MAX_FIELDS = 8;
  string field [MAX_FIELDS];
  int field_count;

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void split(string text, string separator);
    int start;
    field_count = 0;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.substr(i, i) == separator) begin
        if (field_count < MAX_FIELDS) begin
          field[field_count] = "";
          if (i > start) begin
            field[field_count] = text.substr(start, i - 1);
          end
        end
        field_count++;
        start = i + 1;
      end
    end
  endfunction

  // A decimal number below limit, else -1
  function automatic int number(string text, int limit);
    bit digit;
    if (text.len() == 0) begin
      return -1;
    end
    for (int i = 0; i < text.len(); i++) begin
      digit = 1'b0;
      for (int d = 0; d < 10; d++) begin
        digit |= text.substr(i, i) == $sformatf("%0d", d);
      end
      if (!digit) begin
        return -1;
      end
    end
    return text.atoi() < limit ? text.atoi() : -1;
  endfunction

  function automatic void plant(string entry);
    string kind;
    int count;
    split(entry, ":");
    if (field[0].len() == 0 || !contains($sformatf("%m"), field[0])) begin
      return;
    end
    if (field_count < 2) begin
      $error("fakeram_256x128: +ram_fault entry '%s' has no fault class", entry);
      return;
    end
    if (fault_count == MAX_FAULTS) begin
      $error("fakeram_256x128: more than %0d faults in one macro", MAX_FAULTS);
      return;
    end
    kind = field[1];
    fault_bit[fault_count] = 0;
    fault_row2[fault_count] = 0;
    fault_bit2[fault_count] = 0;
    if (kind == "sa0" || kind == "sa1" || kind == "tf_rise" || kind == "tf_fall") begin
      count = 4;
      fault_kind[fault_count] = kind == "sa0" ? FAULT_SA0 : kind == "sa1" ? FAULT_SA1
                               : kind == "tf_rise" ? FAULT_TF_RISE : FAULT_TF_FALL;
    end else if (kind == "af") begin
      count = 4;
      fault_kind[fault_count] = FAULT_AF;
    end else if (kind == "cfid_rise0" || kind == "cfid_rise1" || kind == "cfid_fall0" || kind == "cfid_fall1") begin
      count = 6;
      fault_kind[fault_count] = FAULT_CFID;
      fault_rising[fault_count] = kind.substr(5, 8) == "rise";
      fault_value[fault_count] = kind.substr(9, 9) == "1";
    end else begin
      $error("fakeram_256x128: +ram_fault entry '%s' has an unknown fault class", entry);
      return;
    end
    if (field_count != count) begin
      $error("fakeram_256x128: +ram_fault entry '%s' needs %0d fields", entry, count);
      return;
    end
    fault_row[fault_count] = number(field[2], WORD_DEPTH);
    if (fault_kind[fault_count] == FAULT_AF) begin
      fault_row2[fault_count] = number(field[3], WORD_DEPTH);
    end else begin
      fault_bit[fault_count] = number(field[3], BITS);
    end
    if (fault_kind[fault_count] == FAULT_CFID) begin
      fault_row2[fault_count] = number(field[4], WORD_DEPTH);
      fault_bit2[fault_count] = number(field[5], BITS);
    end
    if (fault_row[fault_count] < 0 || fault_bit[fault_count] < 0 || fault_row2[fault_count] < 0
        || fault_bit2[fault_count] < 0
        || (fault_kind[fault_count] == FAULT_AF && fault_row2[fault_count] == fault_row[fault_count])
        || (fault_kind[fault_count] == FAULT_CFID && fault_row2[fault_count] == fault_row[fault_count]
            && fault_bit2[fault_count] == fault_bit[fault_count])) begin
      $error("fakeram_256x128: +ram_fault entry '%s' has a row or bit out of range, or names one cell twice", entry);
      return;
    end
    $display("fakeram_256x128: fault %s planted", entry);
    fault_count++;
  endfunction

  initial begin : fault_injection
    string list;
    int start;
    if ($value$plusargs("ram_fault=%s", list)) begin
      start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list.substr(i, i) == ",") begin
          if (i > start) begin
            plant(list.substr(start, i - 1));
          end
          start = i + 1;
        end
      end
    end
  end

  // FAULTY STORAGE
  // An aliased address reaches another row, so its own row is never read or written.
  function automatic int decoded_row(logic [ADDR_WIDTH-1:0] address);
    int row;
    row = int'(address);
    for (int f = 0; f < fault_count; f++) begin
      if (fault_kind[f] == FAULT_AF && int'(address) == fault_row2[f]) begin
        row = fault_row[f];
      end
    end
    return row;
  endfunction

  function automatic logic [BITS-1:0] stuck_read(int row, logic [BITS-1:0] data);
    for (int f = 0; f < fault_count; f++) begin
      if (fault_row[f] == row && fault_kind[f] == FAULT_SA0) begin
        data[fault_bit[f]] = 1'b0;
      end
      if (fault_row[f] == row && fault_kind[f] == FAULT_SA1) begin
        data[fault_bit[f]] = 1'b1;
      end
    end
    return data;
  endfunction

  // A cell with a transition fault keeps its old value when written with the other one.
  function automatic logic [BITS-1:0] stored_word(int row, logic [BITS-1:0] old, logic [BITS-1:0] data);
    for (int f = 0; f < fault_count; f++) begin
      if (fault_row[f] == row && fault_kind[f] == FAULT_TF_RISE && !old[fault_bit[f]]) begin
        data[fault_bit[f]] = 1'b0;
      end
      if (fault_row[f] == row && fault_kind[f] == FAULT_TF_FALL && old[fault_bit[f]]) begin
        data[fault_bit[f]] = 1'b1;
      end
    end
    return stuck_read(row, data);
  endfunction

  // READ BEFORE WRITE
  // A cycle after an edge with ce_in low gives unknown data, and random data in a two-state simulator. The pins
  // are taken as they stood before the time step of the clock edge ($sampled): a gated macro clock rises some
  // delta cycles after the registers' clock, and register models that update at once would otherwise be read new.
  always @(posedge clk) begin : access
    int row;
    logic [BITS-1:0] old;
    logic [BITS-1:0] stored;
    if ($sampled(ce_in)) begin
      if (fault_count == 0) begin
        rd_out <= memory[$sampled(addr_in)];
        if ($sampled(we_in)) begin
          memory[$sampled(addr_in)] <= $sampled(wd_in);
        end
      end else begin
        row = decoded_row($sampled(addr_in));
        old = memory[row];
        rd_out <= stuck_read(row, old);
        if ($sampled(we_in)) begin
          stored = stored_word(row, old, $sampled(wd_in));
          memory[row] <= stored;

          // An aggressor cell that makes its transition forces its victim. The victim's update comes after the
          // row's, so it wins where both are in one row.
          for (int f = 0; f < fault_count; f++) begin
            if (fault_kind[f] == FAULT_CFID && fault_row[f] == row && old[fault_bit[f]] != stored[fault_bit[f]]
                && stored[fault_bit[f]] == fault_rising[f]) begin
              memory[fault_row2[f]][fault_bit2[f]] <= fault_value[f];
            end
          end
        end
      end
    end else begin
      rd_out <= {$urandom(), $urandom(), $urandom(), $urandom()} ^ {BITS{1'bx}};
    end
  end

endmodule
