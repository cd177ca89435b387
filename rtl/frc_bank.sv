// One bank of the reconciler table: feed queues, issue, ager and the probe and update pipeline.
module frc_bank #(
  parameter int BANK_INDEX = 0,
  parameter int BANKS = 8,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         direct_valid,
  input  logic [2:0]   direct_bank,
  input  logic [7:0]   direct_row,
  input  logic [1:0]   direct_type,
  input  logic [79:0]  direct_key,
  input  logic [22:0]  direct_time,
  input  logic [21:0]  direct_tag,
  input  logic         direct_in_sequence,
  input  logic [56:0]  direct_reference,         // R before the record, T for a first record

  input  logic         consolidated_valid,
  input  logic [2:0]   consolidated_bank,
  input  logic [7:0]   consolidated_row,
  input  logic [1:0]   consolidated_type,
  input  logic [79:0]  consolidated_key,
  input  logic [22:0]  consolidated_time,
  input  logic [21:0]  consolidated_tag,
  input  logic         consolidated_in_sequence,
  input  logic [56:0]  consolidated_reference,   // R before the record, T for a first record

  input  logic [56:0]  direct_watermark,
  input  logic         direct_watermark_valid,
  input  logic         direct_enable,
  input  logic         direct_first_hold,
  input  logic [56:0]  consolidated_watermark,
  input  logic         consolidated_watermark_valid,
  input  logic         consolidated_enable,
  input  logic         consolidated_first_hold,
  input  logic [19:0]  window,

  output logic         direct_room,
  output logic         consolidated_room,
  output logic         direct_queued,
  output logic         consolidated_queued,
  output logic         direct_range_block,
  output logic         consolidated_range_block,
  output logic         ready,

  output logic         result_valid,
  output logic         result_age,
  output logic [175:0] result_data,
  input  logic         result_ready
);

  localparam int ORDER_DEPTH = 2 * QUEUE_DEPTH;
  localparam int RESULT_DEPTH = 4;
  localparam int AGE_SPACING = 3;

  // A forced age slot can wait three cycles for W writes, so 256 slots of 15 cycles visit every row
  // within 3,843 cycles, inside the bound of 4,096.
  localparam int AGE_INTERVAL = 15;
  localparam int AGE_TIMER_BITS = $clog2(AGE_INTERVAL);
  localparam logic [AGE_TIMER_BITS-1:0] AGE_TIMER_LAST = AGE_TIMER_BITS'(AGE_INTERVAL - 1);

  // Table entry, one per way: {type[1:0], source, key[79:0], time[22:0], tag[21:0]}.
  // Bits 127:126 type (0 empty), 125 source (1 consolidated), 124:45 key, 44:22 entry time, 21:0 tag.
  localparam int ENTRY_BITS = 128;

  // Where C finds each way of its row, seen from the op that follows the one that stored the tag.
  localparam logic [1:0] FROM_READ = 2'd0;   // own read data
  localparam logic [1:0] FROM_ONE = 2'd1;    // record of the op issued one cycle earlier
  localparam logic [1:0] FROM_TWO = 2'd2;    // record of the op issued two cycles earlier
  localparam logic [1:0] FROM_EMPTY = 2'd3;

  localparam logic [1:0] RESULT_MATCH = 2'd0;
  localparam logic [1:0] RESULT_EXPIRED = 2'd1;
  localparam logic [1:0] RESULT_EVICTED = 2'd2;
  localparam logic [1:0] RESULT_OUT_OF_SEQUENCE = 2'd3;

  // FUNCTIONS
  // Entry time within the interval [low, high] modulo 2^23; wrap says that the interval passes zero.
  function automatic logic time_hit(input logic [22:0] low, input logic [22:0] high, input logic wrap, input logic [22:0] entry_time);
    logic above_low;
    logic below_high;
    above_low = entry_time >= low;
    below_high = entry_time <= high;
    return wrap ? (above_low | below_high) : (above_low & below_high);
  endfunction

  // Entry a strictly older than entry b: earlier time modulo 2^23, then lower tag. Bit 22 of a - b is
  // a[22] ^ b[22] ^ (a[21:0] < b[21:0]), a comparator rather than a subtraction.
  function automatic logic older_than(input logic [22:0] a_time, input logic [21:0] a_tag, input logic [22:0] b_time, input logic [21:0] b_tag);
    logic earlier;
    earlier = a_time[22] ^ b_time[22] ^ (a_time[21:0] < b_time[21:0]);
    return earlier | ((a_time == b_time) & (a_tag < b_tag));
  endfunction

  // Gap beat of one stored entry or record.
  function automatic logic [175:0] gap_beat(input logic [1:0] result, input logic [ENTRY_BITS-1:0] entry);
    logic [44:0] side;
    side = {entry[21:0], entry[44:22]};
    return {result, entry[127:126], !entry[125], entry[125], entry[124:45], entry[125] ? 45'd0 : side, entry[125] ? side : 45'd0};
  endfunction

  // Match beat of a record and the tag and time of the entry it found.
  function automatic logic [175:0] match_beat(input logic [ENTRY_BITS-1:0] record, input logic [44:0] entry_side);
    logic [44:0] record_side;
    record_side = {record[21:0], record[44:22]};
    return {RESULT_MATCH, record[127:126], 2'b11, record[124:45], record[125] ? entry_side : record_side, record[125] ? record_side : entry_side};
  endfunction

  // WINDOW
  // Every window figure of an op comes from this one register stage, so an op never mixes two settings.
  logic [19:0] window_value;
  logic [20:0] window_plus_one;

  logic        window_clk;
  logic        window_moved;

  frc_clock_gate u_gate_window (
    .clk        (clk),
    .enable     ((window != window_value) | rst),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_value <= window;
    window_plus_one <= {1'b0, window} + 21'd1;
  end

  always_ff @(posedge clk) begin
    window_moved <= (window != window_value) | rst;
  end

  // QUEUES
  logic        direct_write;
  logic        consolidated_write;
  logic        direct_pop;
  logic        consolidated_pop;

  logic [7:0]  direct_head_row;
  logic [1:0]  direct_head_type;
  logic [79:0] direct_head_key;
  logic [22:0] direct_head_time;
  logic [21:0] direct_head_tag;
  logic        direct_head_in_sequence;
  logic [56:0] direct_head_reference;

  logic [7:0]  consolidated_head_row;
  logic [1:0]  consolidated_head_type;
  logic [79:0] consolidated_head_key;
  logic [22:0] consolidated_head_time;
  logic [21:0] consolidated_head_tag;
  logic        consolidated_head_in_sequence;
  logic [56:0] consolidated_head_reference;

  assign direct_write = direct_valid & (direct_bank == 3'(BANK_INDEX));
  assign consolidated_write = consolidated_valid & (consolidated_bank == 3'(BANK_INDEX));

  frc_bank_queue #(
    .DEPTH(QUEUE_DEPTH)
  ) u_direct_queue (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .write            (direct_write),
    .write_row        (direct_row),
    .write_type       (direct_type),
    .write_key        (direct_key),
    .write_time       (direct_time),
    .write_tag        (direct_tag),
    .write_in_sequence(direct_in_sequence),
    .write_reference  (direct_reference),
    .pop              (direct_pop),
    .queued           (direct_queued),
    .room             (direct_room),
    .head_row         (direct_head_row),
    .head_type        (direct_head_type),
    .head_key         (direct_head_key),
    .head_time        (direct_head_time),
    .head_tag         (direct_head_tag),
    .head_in_sequence (direct_head_in_sequence),
    .head_reference   (direct_head_reference)
  );

  frc_bank_queue #(
    .DEPTH(QUEUE_DEPTH)
  ) u_consolidated_queue (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .write            (consolidated_write),
    .write_row        (consolidated_row),
    .write_type       (consolidated_type),
    .write_key        (consolidated_key),
    .write_time       (consolidated_time),
    .write_tag        (consolidated_tag),
    .write_in_sequence(consolidated_in_sequence),
    .write_reference  (consolidated_reference),
    .pop              (consolidated_pop),
    .queued           (consolidated_queued),
    .room             (consolidated_room),
    .head_row         (consolidated_head_row),
    .head_type        (consolidated_head_type),
    .head_key         (consolidated_head_key),
    .head_time        (consolidated_head_time),
    .head_tag         (consolidated_head_tag),
    .head_in_sequence (consolidated_head_in_sequence),
    .head_reference   (consolidated_head_reference)
  );

  // ARRIVAL ORDER
  // One source bit per queued record, direct first when both feeds deliver in one cycle.
  localparam int ORDER_POINTER_BITS = $clog2(ORDER_DEPTH);
  localparam int ORDER_COUNT_BITS = $clog2(ORDER_DEPTH + 1);
  localparam logic [ORDER_POINTER_BITS-1:0] ORDER_LAST = ORDER_POINTER_BITS'(ORDER_DEPTH - 1);

  logic [ORDER_DEPTH-1:0]        order_source;
  logic [ORDER_POINTER_BITS-1:0] order_write_pointer;
  logic [ORDER_POINTER_BITS-1:0] order_second_pointer;
  logic [ORDER_POINTER_BITS-1:0] order_after_second;
  logic [ORDER_POINTER_BITS-1:0] order_read_pointer;
  logic [ORDER_POINTER_BITS-1:0] order_time_pointer;   // copy of order_read_pointer for the window adders
  logic [ORDER_COUNT_BITS-1:0]   order_count;
  logic                          order_clk;
  logic                          order_head;
  logic                          order_time_head;
  logic                          record_waiting;
  logic                          issue_record;

  assign order_second_pointer = (order_write_pointer == ORDER_LAST) ? '0 : order_write_pointer + 1'b1;
  assign order_after_second = (order_second_pointer == ORDER_LAST) ? '0 : order_second_pointer + 1'b1;
  assign order_head = order_source[order_read_pointer];
  assign order_time_head = order_source[order_time_pointer];
  assign record_waiting = (order_count != '0);

  frc_clock_gate u_gate_order (
    .clk        (clk),
    .enable     (direct_write | consolidated_write | issue_record | rst),
    .test_enable(scan_en),
    .gated_clk  (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (rst) begin
      order_write_pointer <= '0;
      order_read_pointer <= '0;
      order_time_pointer <= '0;
      order_count <= '0;
    end else begin
      if (direct_write & consolidated_write) begin
        order_source[order_write_pointer] <= 1'b0;
        order_source[order_second_pointer] <= 1'b1;
        order_write_pointer <= order_after_second;
      end else if (direct_write | consolidated_write) begin
        order_source[order_write_pointer] <= consolidated_write;
        order_write_pointer <= order_second_pointer;
      end
      if (issue_record) begin
        order_read_pointer <= (order_read_pointer == ORDER_LAST) ? '0 : order_read_pointer + 1'b1;
        order_time_pointer <= (order_time_pointer == ORDER_LAST) ? '0 : order_time_pointer + 1'b1;
      end
      order_count <= order_count + ORDER_COUNT_BITS'(direct_write) + ORDER_COUNT_BITS'(consolidated_write) - ORDER_COUNT_BITS'(issue_record);
    end
  end

  // TABLE CLEAR
  logic       clearing;
  logic [7:0] clear_row;
  logic       clear_clk;

  frc_clock_gate u_gate_clear (
    .clk        (clk),
    .enable     (clearing | rst),
    .test_enable(scan_en),
    .gated_clk  (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (rst) begin
      clear_row <= '0;
    end else begin
      clear_row <= clear_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      ready <= 1'b0;
    end else if (clearing & (clear_row == 8'hff)) begin
      clearing <= 1'b0;
      ready <= 1'b1;
    end
  end

  // AGER
  // An age op takes a free slot at most once in AGE_SPACING cycles, and a credit every AGE_INTERVAL
  // cycles gives it priority over waiting records until it issues.
  logic [7:0]                age_row;
  logic                      age_row_clk;
  logic [AGE_TIMER_BITS-1:0] age_timer;
  logic                      age_due;
  logic [1:0] age_spacing;
  logic       age_spaced;
  logic       issue_age;

  assign age_spaced = (age_spacing == 2'(AGE_SPACING - 1));

  frc_clock_gate u_gate_age_row (
    .clk        (clk),
    .enable     (issue_age | rst),
    .test_enable(scan_en),
    .gated_clk  (age_row_clk)
  );

  always_ff @(posedge age_row_clk) begin
    if (rst) begin
      age_row <= '0;
    end else begin
      age_row <= age_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      age_timer <= '0;
      age_due <= 1'b0;
      age_spacing <= 2'(AGE_SPACING - 1);
    end else begin
      age_timer <= (age_timer == AGE_TIMER_LAST) ? '0 : age_timer + 1'b1;
      age_due <= (age_timer == AGE_TIMER_LAST) | (age_due & !issue_age);
      age_spacing <= issue_age ? 2'd0 : (age_spaced ? age_spacing : age_spacing + 2'd1);
    end
  end

  // HORIZON
  logic        age_allowed;
  logic [22:0] age_horizon;
  logic        head_in_sequence;

  assign head_in_sequence = order_head ? consolidated_head_in_sequence : direct_head_in_sequence;

  frc_bank_horizon u_horizon (
    .clk                         (clk),
    .rst                         (rst),
    .scan_en                     (scan_en),
    .direct_enable               (direct_enable),
    .direct_watermark_valid      (direct_watermark_valid),
    .direct_watermark            (direct_watermark),
    .direct_queued               (direct_queued),
    .direct_head_reference       (direct_head_reference),
    .direct_first_hold           (direct_first_hold),
    .consolidated_enable         (consolidated_enable),
    .consolidated_watermark_valid(consolidated_watermark_valid),
    .consolidated_watermark      (consolidated_watermark),
    .consolidated_queued         (consolidated_queued),
    .consolidated_head_reference (consolidated_head_reference),
    .consolidated_first_hold     (consolidated_first_hold),
    .window                      (window_value),
    .window_moved                (window_moved),
    .age_issue                   (issue_age),
    .age_allowed                 (age_allowed),
    .age_horizon                 (age_horizon),
    .direct_range_block          (direct_range_block),
    .consolidated_range_block    (consolidated_range_block)
  );

  // ISSUE (I)
  logic        record_room;
  logic        age_room;
  logic        w_write;
  logic        issue_blocked;
  logic        issue_read;
  logic [7:0]  issue_row;
  logic [7:0]  head_row;
  logic [1:0]  head_type;
  logic [79:0] head_key;
  logic [22:0] head_time;
  logic [21:0] head_tag;

  assign head_row = order_head ? consolidated_head_row : direct_head_row;
  assign head_type = order_head ? consolidated_head_type : direct_head_type;
  assign head_key = order_head ? consolidated_head_key : direct_head_key;
  assign head_time = order_time_head ? consolidated_head_time : direct_head_time;
  assign head_tag = order_head ? consolidated_head_tag : direct_head_tag;

  // The SRAMs are single ported, so nothing issues while W writes.
  assign issue_blocked = !ready | w_write;
  assign issue_age = !issue_blocked & age_room & age_allowed & (age_due | (!record_waiting & age_spaced));
  assign issue_record = !issue_blocked & record_waiting & record_room & !issue_age;
  assign issue_read = issue_age | (issue_record & head_in_sequence);
  assign issue_row = issue_age ? age_row : head_row;
  assign direct_pop = issue_record & !order_head;
  assign consolidated_pop = issue_record & order_head;

  // TIME INTERVALS
  // A record probes the entry times [t - WINDOW, t + WINDOW]. An age op retires [E - 2^22 + 1, E - WINDOW - 1],
  // where E - t_entry > WINDOW as a signed difference modulo 2^23. M then needs only two comparators per time.
  // A held age op gets an empty interval (low above high, no wrap), so C retires nothing for it.
  logic [23:0] direct_low;
  logic [23:0] direct_high;
  logic [23:0] consolidated_low;
  logic [23:0] consolidated_high;
  logic [22:0] age_low;
  logic [22:0] age_high;
  logic        age_wrap;

  assign direct_low = {1'b0, direct_head_time} - {4'd0, window_value};
  assign direct_high = {1'b0, direct_head_time} + {4'd0, window_value};
  assign consolidated_low = {1'b0, consolidated_head_time} - {4'd0, window_value};
  assign consolidated_high = {1'b0, consolidated_head_time} + {4'd0, window_value};

  assign age_low = age_horizon + 23'h400001;
  assign age_high = age_horizon - {2'd0, window_plus_one};
  assign age_wrap = (age_horizon < 23'h3fffff) & (age_horizon > {3'd0, window_value});

  // MEMORY (M) REGISTER
  logic        m_record;
  logic        m_age;
  logic        m_skip;
  logic [7:0]  m_row;
  logic [1:0]  m_type;
  logic        m_source;
  logic [79:0] m_key;
  logic [22:0] m_time;
  logic [21:0] m_tag;
  logic [22:0] m_low;
  logic [22:0] m_high;
  logic        m_wrap;
  logic [22:0] m_age_low;
  logic [22:0] m_age_high;
  logic        m_age_wrap;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_record <= 1'b0;
      m_age <= 1'b0;
      m_skip <= 1'b0;
    end else begin
      m_record <= issue_record & head_in_sequence;
      m_age <= issue_age;
      m_skip <= issue_record & !head_in_sequence;
    end
  end

  // Each stage's data registers take a new value only for an op that uses it: the row for every op
  // that reads, the record fields for records and skips, the age interval for age ops. Every reader
  // of these registers is qualified by the valid of the stage that holds them.
  logic        m_op_clk;
  logic        m_record_clk;
  logic        m_age_clk;

  frc_clock_gate u_gate_m_op (
    .clk        (clk),
    .enable     (issue_record | issue_age | rst),
    .test_enable(scan_en),
    .gated_clk  (m_op_clk)
  );

  frc_clock_gate u_gate_m_record (
    .clk        (clk),
    .enable     (issue_record | rst),
    .test_enable(scan_en),
    .gated_clk  (m_record_clk)
  );

  frc_clock_gate u_gate_m_age (
    .clk        (clk),
    .enable     (issue_age | rst),
    .test_enable(scan_en),
    .gated_clk  (m_age_clk)
  );

  always_ff @(posedge m_op_clk) begin
    m_row <= issue_row;
  end

  always_ff @(posedge m_record_clk) begin
    m_type <= head_type;
    m_source <= order_head;
    m_key <= head_key;
    m_time <= head_time;
    m_tag <= head_tag;
    m_low <= order_time_head ? consolidated_low[22:0] : direct_low[22:0];
    m_high <= order_time_head ? consolidated_high[22:0] : direct_high[22:0];
    m_wrap <= order_time_head ? (consolidated_low[23] | consolidated_high[23]) : (direct_low[23] | direct_high[23]);
  end

  always_ff @(posedge m_age_clk) begin
    m_age_low <= age_low;
    m_age_high <= age_high;
    m_age_wrap <= age_wrap;
  end

  // SRAM
  logic [7:0]                  sram_address;
  logic [1:0]                  sram_enable;
  logic [1:0]                  sram_write;
  logic [1:0][ENTRY_BITS-1:0]  sram_write_data;
  logic [1:0][ENTRY_BITS-1:0]  read_data;
  logic [7:0]                  w_row;
  logic [1:0]                  w_set;
  logic [1:0]                  w_clear;
  logic [ENTRY_BITS-1:0]       w_entry;

  assign sram_address = clearing ? clear_row : (w_write ? w_row : issue_row);

  for (genvar w = 0; w < 2; w++) begin : g_port
    assign sram_enable[w] = !rst & (clearing | (w_write ? (w_set[w] | w_clear[w]) : issue_read));
    assign sram_write[w] = clearing | w_write;
    assign sram_write_data[w] = w_set[w] ? w_entry : '0;
  end

  // The memory draws its clock power on every edge, enabled or not, so each way's clock is gated by its
  // enable.
  logic [1:0]                  sram_clk;

  for (genvar w = 0; w < 2; w++) begin : g_sram_gate
    frc_clock_gate u_gate_sram (
      .clk        (clk),
      .enable     (sram_enable[w]),
      .test_enable(scan_en),
      .gated_clk  (sram_clk[w])
    );
  end

  frc_sram u_way0 (
    .clk       (sram_clk[0]),
    .enable    (sram_enable[0]),
    .write     (sram_write[0]),
    .address   (sram_address),
    .write_data(sram_write_data[0]),
    .read_data (read_data[0])
  );

  frc_sram u_way1 (
    .clk       (sram_clk[1]),
    .enable    (sram_enable[1]),
    .write     (sram_write[1]),
    .address   (sram_address),
    .write_data(sram_write_data[1]),
    .read_data (read_data[1])
  );

  // MEMORY (M) FLAGS
  // Everything that C needs is decided here as flags: the op against its read data and against the
  // records of the two ops issued just before it, and which entry is older for every pair of contents
  // the two ways can hold at C.
  logic                        c_record;
  logic                        c_age;
  logic [7:0]                  c_row;
  logic [1:0]                  c_type;
  logic                        c_source;
  logic [79:0]                 c_key;
  logic [22:0]                 c_time;
  logic [21:0]                 c_tag;
  logic                        w_source;
  logic [1:0]                  w_type;
  logic [79:0]                 w_key;
  logic [22:0]                 w_time;
  logic [21:0]                 w_tag;

  logic [22:0]                 probe_low;
  logic [22:0]                 probe_high;
  logic                        probe_wrap;
  logic [1:0]                  m_present;
  logic [1:0]                  m_read_hit;
  logic                        m_one_hit;
  logic                        m_two_hit;
  logic [6:0]                  m_older;
  logic                        m_use_one;
  logic                        m_use_two;

  // Both intervals are registered at issue, so the issue decision stays off their paths.
  assign probe_low = m_age ? m_age_low : m_low;
  assign probe_high = m_age ? m_age_high : m_high;
  assign probe_wrap = m_age ? m_age_wrap : m_wrap;

  for (genvar w = 0; w < 2; w++) begin : g_read_flags
    logic same_record;

    assign same_record = (read_data[w][127:126] == m_type) & (read_data[w][124:45] == m_key) & (read_data[w][125] != m_source);
    assign m_present[w] = (read_data[w][127:126] != 2'd0);
    assign m_read_hit[w] = time_hit(probe_low, probe_high, probe_wrap, read_data[w][44:22]) & (m_age | same_record);
  end

  assign m_one_hit = time_hit(probe_low, probe_high, probe_wrap, c_time) & (m_age | ((c_type == m_type) & (c_key == m_key) & (c_source != m_source)));
  assign m_two_hit = time_hit(probe_low, probe_high, probe_wrap, w_time) & (m_age | ((w_type == m_type) & (w_key == m_key) & (w_source != m_source)));

  // Way 0 wins every pair unless the content of way 1 is strictly older.
  // Bits: 0 read/read, 1 read/one, 2 read/two, 3 one/read, 4 two/read, 5 one/two, 6 two/one.
  assign m_older[0] = !older_than(read_data[1][44:22], read_data[1][21:0], read_data[0][44:22], read_data[0][21:0]);
  assign m_older[1] = !older_than(c_time, c_tag, read_data[0][44:22], read_data[0][21:0]);
  assign m_older[2] = !older_than(w_time, w_tag, read_data[0][44:22], read_data[0][21:0]);
  assign m_older[3] = !older_than(read_data[1][44:22], read_data[1][21:0], c_time, c_tag);
  assign m_older[4] = !older_than(read_data[1][44:22], read_data[1][21:0], w_time, w_tag);
  assign m_older[5] = !older_than(w_time, w_tag, c_time, c_tag);
  assign m_older[6] = !older_than(c_time, c_tag, w_time, w_tag);

  assign m_use_one = (c_record | c_age) & (c_row == m_row);
  assign m_use_two = w_write & (w_row == m_row);

  // COMPARE (C) REGISTER
  logic                        c_skip;
  logic [1:0][ENTRY_BITS-1:0]  c_read;
  logic [1:0]                  c_present;
  logic [1:0]                  c_read_hit;
  logic                        c_one_hit;
  logic                        c_two_hit;
  logic [6:0]                  c_older;
  logic                        c_use_one;
  logic                        c_use_two;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_record <= 1'b0;
      c_age <= 1'b0;
      c_skip <= 1'b0;
    end else begin
      c_record <= m_record;
      c_age <= m_age;
      c_skip <= m_skip;
    end
  end

  logic                        c_op_clk;
  logic                        c_record_clk;

  frc_clock_gate u_gate_c_op (
    .clk        (clk),
    .enable     (m_record | m_age | rst),
    .test_enable(scan_en),
    .gated_clk  (c_op_clk)
  );

  frc_clock_gate u_gate_c_record (
    .clk        (clk),
    .enable     (m_record | m_skip | rst),
    .test_enable(scan_en),
    .gated_clk  (c_record_clk)
  );

  always_ff @(posedge c_op_clk) begin
    c_row <= m_row;
    c_read <= read_data;
    c_present <= m_present;
    c_read_hit <= m_read_hit;
    c_one_hit <= m_one_hit;
    c_two_hit <= m_two_hit;
    c_older <= m_older;
    c_use_one <= m_use_one;
    c_use_two <= m_use_two;
  end

  always_ff @(posedge c_record_clk) begin
    c_type <= m_type;
    c_source <= m_source;
    c_key <= m_key;
    c_time <= m_time;
    c_tag <= m_tag;
  end

  // COMPARE (C)
  // The row at C is the read data with the updates of the two ops issued just before applied. An op
  // issued three cycles before writes at the edge of this op's read, which blocks that issue, so the
  // W register and the previous write are the only bypasses.
  logic [1:0][1:0]             w_origin;
  logic [1:0][1:0]             p_origin;
  logic [1:0][1:0]             origin;
  logic [1:0]                  present;
  logic [1:0]                  hit;
  logic                        way0_older;
  logic                        any_hit;
  logic                        match_way;
  logic                        insert_way;
  logic [1:0]                  next_set;
  logic [1:0]                  next_clear;
  logic [1:0][1:0]             next_origin;

  for (genvar w = 0; w < 2; w++) begin : g_origin
    assign origin[w] = c_use_one ? w_origin[w] : (c_use_two ? p_origin[w] : FROM_READ);
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      case (origin[w])
        FROM_READ: begin
          present[w] = c_present[w];
          hit[w] = c_read_hit[w];
        end
        FROM_ONE: begin
          present[w] = 1'b1;
          hit[w] = c_one_hit;
        end
        FROM_TWO: begin
          present[w] = 1'b1;
          hit[w] = c_two_hit;
        end
        default: begin
          present[w] = 1'b0;
          hit[w] = 1'b0;
        end
      endcase
    end
  end

  always_comb begin
    case ({origin[0], origin[1]})
      {FROM_READ, FROM_READ}: way0_older = c_older[0];
      {FROM_READ, FROM_ONE}: way0_older = c_older[1];
      {FROM_READ, FROM_TWO}: way0_older = c_older[2];
      {FROM_ONE, FROM_READ}: way0_older = c_older[3];
      {FROM_TWO, FROM_READ}: way0_older = c_older[4];
      {FROM_ONE, FROM_TWO}: way0_older = c_older[5];
      {FROM_TWO, FROM_ONE}: way0_older = c_older[6];
      default: way0_older = 1'b1;
    endcase
  end

  // A record matches the older of two candidates, else takes an empty way, else evicts the older entry.
  assign any_hit = hit[0] | hit[1];
  assign match_way = hit[1] & !(hit[0] & way0_older);
  assign insert_way = present[0] & !(present[1] & way0_older);

  assign next_set[0] = c_record & !any_hit & !insert_way;
  assign next_set[1] = c_record & !any_hit & insert_way;
  assign next_clear[0] = (c_record & any_hit & !match_way) | (c_age & present[0] & hit[0]);
  assign next_clear[1] = (c_record & any_hit & match_way) | (c_age & present[1] & hit[1]);

  // Tags are stored as the next op will see them: this op's record becomes FROM_ONE, an earlier
  // op's record moves one place back, and a record two ops back is in the next op's read data.
  for (genvar w = 0; w < 2; w++) begin : g_next_origin
    always_comb begin
      if (next_set[w]) begin
        next_origin[w] = FROM_ONE;
      end else if (next_clear[w]) begin
        next_origin[w] = FROM_EMPTY;
      end else if (origin[w] == FROM_ONE) begin
        next_origin[w] = FROM_TWO;
      end else if (origin[w] == FROM_TWO) begin
        next_origin[w] = FROM_READ;
      end else begin
        next_origin[w] = origin[w];
      end
    end
  end

  // BYPASS DATA
  // The way contents at C are only registered here; the decision above picks what W makes of them.
  logic [1:0]                  w_set_bypass;
  logic [1:0]                  w_clear_bypass;
  logic [1:0][ENTRY_BITS-1:0]  w_old;
  logic [1:0][ENTRY_BITS-1:0]  w_new_bypass;
  logic [1:0][ENTRY_BITS-1:0]  p_data;
  logic [1:0][ENTRY_BITS-1:0]  current;

  for (genvar w = 0; w < 2; w++) begin : g_bypass
    assign w_new_bypass[w] = w_set_bypass[w] ? w_entry : (w_clear_bypass[w] ? '0 : w_old[w]);
    assign current[w] = c_use_one ? w_new_bypass[w] : (c_use_two ? p_data[w] : c_read[w]);
  end

  // WRITE-BACK (W) REGISTER
  logic                        w_record;
  logic                        w_age;
  logic                        w_skip;
  logic                        w_match;
  logic                        w_evict;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_record <= 1'b0;
      w_age <= 1'b0;
      w_skip <= 1'b0;
      w_write <= 1'b0;
      w_match <= 1'b0;
      w_evict <= 1'b0;
      w_set <= '0;
      w_clear <= '0;
      w_set_bypass <= '0;
      w_clear_bypass <= '0;
    end else begin
      w_record <= c_record;
      w_age <= c_age;
      w_skip <= c_skip;
      w_write <= (next_set != 2'd0) | (next_clear != 2'd0);
      w_match <= c_record & any_hit;
      w_evict <= c_record & !any_hit & present[0] & present[1];
      w_set <= next_set;
      w_clear <= next_clear;
      w_set_bypass <= next_set;
      w_clear_bypass <= next_clear;
    end
  end

  logic                        w_op_clk;
  logic                        w_record_clk;

  frc_clock_gate u_gate_w_op (
    .clk        (clk),
    .enable     (c_record | c_age | rst),
    .test_enable(scan_en),
    .gated_clk  (w_op_clk)
  );

  frc_clock_gate u_gate_w_record (
    .clk        (clk),
    .enable     (c_record | c_skip | rst),
    .test_enable(scan_en),
    .gated_clk  (w_record_clk)
  );

  always_ff @(posedge w_op_clk) begin
    w_row <= c_row;
    w_origin <= next_origin;
    w_old <= current;
  end

  always_ff @(posedge w_record_clk) begin
    w_type <= c_type;
    w_source <= c_source;
    w_key <= c_key;
    w_time <= c_time;
    w_tag <= c_tag;
  end

  assign w_entry = {w_type, w_source, w_key, w_time, w_tag};

  // WRITE-BACK (W)
  logic [1:0][ENTRY_BITS-1:0]  w_new;
  logic                        p_write;

  for (genvar w = 0; w < 2; w++) begin : g_new
    assign w_new[w] = w_set[w] ? w_entry : (w_clear[w] ? '0 : w_old[w]);
  end

  // PREVIOUS WRITE (P) REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      p_write <= 1'b0;
    end else begin
      p_write <= w_write;
    end
  end

  logic p_clk;

  frc_clock_gate u_gate_previous (
    .clk        (clk),
    .enable     (w_write | rst),
    .test_enable(scan_en),
    .gated_clk  (p_clk)
  );

  // Seen from two ops later, the record of the op right after the writer is in their read data.
  for (genvar w = 0; w < 2; w++) begin : g_previous
    always_ff @(posedge p_clk) begin
      p_data[w] <= w_new[w];
      p_origin[w] <= (w_origin[w] == FROM_ONE) ? FROM_TWO : ((w_origin[w] == FROM_TWO) ? FROM_READ : w_origin[w]);
    end
  end

  // RESULTS
  logic [ENTRY_BITS-1:0] w_victim;
  logic [175:0]          record_beat;
  logic                  record_push;
  logic                  record_release;
  logic [1:0]            age_release;

  assign w_victim = (w_set[0] | w_clear[0]) ? w_old[0] : w_old[1];
  assign record_beat = w_match ? match_beat(w_entry, {w_victim[21:0], w_victim[44:22]}) : (w_evict ? gap_beat(RESULT_EVICTED, w_victim) : gap_beat(RESULT_OUT_OF_SEQUENCE, w_entry));
  assign record_push = w_match | w_evict | w_skip;
  assign record_release = w_record & !w_match & !w_evict;
  assign age_release = w_age ? (2'd2 - {1'b0, w_clear[0]} - {1'b0, w_clear[1]}) : 2'd0;

  frc_bank_results #(
    .DEPTH(RESULT_DEPTH)
  ) u_results (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .record_reserve (issue_record),
    .record_release (record_release),
    .record_push    (record_push),
    .record_data    (record_beat),
    .record_room    (record_room),
    .age_reserve    (issue_age),
    .age_release    (age_release),
    .age_push_first (w_age & (w_clear != 2'd0)),
    .age_push_second(w_age & (w_clear == 2'd3)),
    .age_first      (gap_beat(RESULT_EXPIRED, w_clear[0] ? w_old[0] : w_old[1])),
    .age_second     (gap_beat(RESULT_EXPIRED, w_old[1])),
    .age_room       (age_room),
    .result_valid   (result_valid),
    .result_age     (result_age),
    .result_data    (result_data),
    .result_ready   (result_ready)
  );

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

  a_bank_index: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) (BANK_INDEX >= 0) && (BANK_INDEX < BANKS));
  a_no_issue_on_write: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !((issue_record | issue_age) && w_write));
  a_no_issue_while_clearing: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !((issue_record | issue_age) && clearing));
  a_one_access: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(clearing && (w_write || issue_read)));
  a_order_matches_queues: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(record_waiting && !(order_head ? consolidated_queued : direct_queued)));
  a_one_change_per_record: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(w_record && ((w_set | w_clear) != 2'b01) && ((w_set | w_clear) != 2'b10)));
  a_bypass_one_valid: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !((c_record | c_age) && c_use_one && !(w_record | w_age)));
  a_bypass_two_valid: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !((c_record | c_age) && c_use_two && !p_write));
  a_distinct_origins: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !((c_record | c_age) && (origin[0] == origin[1]) && ((origin[0] == FROM_ONE) || (origin[0] == FROM_TWO))));

  // Revisit bound: a due age op that has room and a horizon is held only by a W write, and W holds
  // the op issued three cycles before, so the hold lasts three cycles at most.
  logic age_starved;

  assign age_starved = ready & age_due & age_room & age_allowed & !issue_age;

  a_age_slot_held_by_write: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(age_starved && !w_write));
  a_write_has_op: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(w_write && !(w_record | w_age)));
`endif

endmodule
