// Scheduler partition, one port

module tsched_part
  import tsched_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] now_in,
  input  logic        req_valid,
  input  logic [8:0]  req_flow,
  input  logic [13:0] req_len,
  input  logic [19:0] req_arrival,
  input  logic [27:0] req_rate,
  input  logic [17:0] req_bound,
  output logic        dep_valid,
  output logic [8:0]  dep_flow,
  output logic [13:0] dep_len,
  input  logic        dep_ready,
  output logic        crd_ret,
  output logic [5:0]  esort_count,
  output logic [4:0]  dsort_count,
  output logic        event_insert,
  output logic        event_depart,
  output logic        event_drop,
  output logic        event_saturate,
  output logic        event_window,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  localparam logic [19:0] LATE_OFFSET = 20'h20000;

  // Register the time base and the late limit together
  logic [19:0] now;
  logic [19:0] late_limit;

  always_ff @(posedge clk) begin
    now <= now_in;
    late_limit <= now_in - LATE_OFFSET;
  end

  // Delay the eligibility sorter's time base by one cycle
  // The sorter compares its entries against the next cycle's time base and stores the
  // result, which keeps the per-entry compares out of its insertion path.
  logic [19:0] sorter_now;

  always_ff @(posedge clk) begin
    sorter_now <= now;
  end

  // Late order count, advanced by the sorters below
  logic [LATE_ORDER_BITS-1:0] late_order;

  // Eligibility unit
  logic        insert_valid;
  logic [19:0] insert_key;
  logic [19:0] insert_deadline;
  logic [8:0]  insert_flow;
  logic [13:0] insert_len;

  tsched_elig u_elig (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .now             (now),
    .req_valid       (req_valid),
    .req_flow        (req_flow),
    .req_len         (req_len),
    .req_arrival     (req_arrival),
    .req_rate        (req_rate),
    .req_bound       (req_bound),
    .insert_valid    (insert_valid),
    .insert_key      (insert_key),
    .insert_deadline (insert_deadline),
    .insert_flow     (insert_flow),
    .insert_len      (insert_len),
    .saturated       (event_saturate),
    .window          (event_window)
  );

  // Eligibility sorter
  logic        migrate_valid;
  logic [19:0] migrate_deadline;
  logic        migrate_late;
  logic [LATE_ORDER_BITS-1:0] migrate_order;
  logic [8:0]  migrate_flow;
  logic [13:0] migrate_len;
  logic        bank_turning;
  logic        dsort_turning;

  tsched_esort u_esort (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .now              (sorter_now),
    .now_next         (now),
    .late_limit_next  (late_limit),
    .late_order       (late_order),
    .insert_valid     (insert_valid),
    .insert_key       (insert_key),
    .insert_deadline  (insert_deadline),
    .insert_flow      (insert_flow),
    .insert_len       (insert_len),
    .dsort_count      (dsort_count),
    .migrate_valid    (migrate_valid),
    .migrate_deadline (migrate_deadline),
    .migrate_late     (migrate_late),
    .migrate_order    (migrate_order),
    .migrate_flow     (migrate_flow),
    .migrate_len      (migrate_len),
    .credit           (crd_ret),
    .inserted         (event_insert),
    .dropped          (event_drop),
    .count            (esort_count),
    .turning_late     (bank_turning)
  );

  // Deadline sorter
  tsched_dsort u_dsort (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .late_limit  (late_limit),
    .late_order  (late_order),
    .in_valid    (migrate_valid),
    .in_deadline (migrate_deadline),
    .in_late     (migrate_late),
    .in_order    (migrate_order),
    .in_flow     (migrate_flow),
    .in_len      (migrate_len),
    .dep_valid   (dep_valid),
    .dep_flow    (dep_flow),
    .dep_len     (dep_len),
    .dep_ready   (dep_ready),
    .count       (dsort_count),
    .departed    (event_depart),
    .turning_late (dsort_turning)
  );

  // Count the cycles in which an entry turns late
  // Each entry that turns late records the count, and both sorters order late entries by
  // it. The count moves only when an entry turns late, so it does not age in a stall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_order <= '0;
    end else if (bank_turning | dsort_turning) begin
      late_order <= late_order + 1'b1;
    end
  end

  // Drive scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
