// Record queue of one feed in front of a bank.
module frc_bank_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write,
  input  logic [7:0]  write_row,
  input  logic [1:0]  write_type,
  input  logic [79:0] write_key,
  input  logic [22:0] write_time,
  input  logic [21:0] write_tag,
  input  logic        write_in_sequence,
  input  logic [56:0] write_reference,

  input  logic        pop,

  output logic        queued,
  output logic        room,
  output logic [7:0]  head_row,
  output logic [1:0]  head_type,
  output logic [79:0] head_key,
  output logic [22:0] head_time,
  output logic [21:0] head_tag,
  output logic        head_in_sequence,
  output logic [56:0] head_reference
);

  localparam int ENTRY_BITS = 8 + 2 + 80 + 22 + 1 + 57;
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);
  localparam logic [COUNT_BITS-1:0] ROOM_LIMIT = COUNT_BITS'(DEPTH - 3);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] time_pointer;   // copy of read_pointer for the head time alone
  logic [COUNT_BITS-1:0]   count;

  // POINTERS
  logic control_clk;

  frc_clock_gate u_gate_control (
    .clk        (clk),
    .enable     (write | pop | rst),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      time_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
        time_pointer <= (time_pointer == LAST) ? '0 : time_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(pop);
    end
  end

  // ENTRIES
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [22:0]           entry_time [DEPTH];
  logic [ENTRY_BITS-1:0] write_entry;

  assign write_entry = {write_row, write_type, write_key, write_tag, write_in_sequence, write_reference};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    frc_clock_gate u_gate_entry (
      .clk        (clk),
      .enable     ((write & (write_pointer == POINTER_BITS'(i))) | rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [ENTRY_BITS-1:0] value;
    logic [22:0]           value_time;

    always_ff @(posedge entry_clk) begin
      value <= write_entry;
      value_time <= write_time;
    end

    assign entry[i] = value;
    assign entry_time[i] = value_time;
  end

  // HEAD
  // The head time feeds the window adders of the issue stage, so it has its own pointer and a light load.
  assign queued = (count != '0);
  assign {head_row, head_type, head_key, head_tag, head_in_sequence, head_reference} = entry[read_pointer];
  assign head_time = entry_time[time_pointer];

  // Room comes from the count alone, so no broadcast path reaches the ingress tready. Three free
  // entries cover this cycle's write and the two records that the registered tready can still admit.
  assign room = (count <= ROOM_LIMIT);

  // CHECKS
`ifndef SYNTHESIS
  // Simulation may start from any state, so the checks wait until the synchronized reset has been
  // seen at two edges in a row. One edge can come from the drawn state of the synchronizer alone.
  logic checks_on;
  logic reset_before;

  initial begin
    checks_on = 1'b0;
    reset_before = 1'b0;
  end

  always @(posedge clk) begin
    reset_before <= (rst === 1'b1);
    if ((rst === 1'b1) && reset_before) begin
      checks_on <= 1'b1;
    end
  end

  a_depth: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) DEPTH >= 3);
  a_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(write && (count == FULL)));
  a_no_underflow: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(pop && (count == '0)));
`endif

endmodule
