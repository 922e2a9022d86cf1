// Eligibility unit

module tsched_elig
  import tsched_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [19:0] now,
  input  logic        req_valid,
  input  logic [8:0]  req_flow,
  input  logic [13:0] req_len,
  input  logic [19:0] req_arrival,
  input  logic [27:0] req_rate,
  input  logic [17:0] req_bound,
  output logic        insert_valid,
  output logic [19:0] insert_key,
  output logic [19:0] insert_deadline,
  output logic [8:0]  insert_flow,
  output logic [13:0] insert_len,
  output logic        saturated,
  output logic        window
);

  localparam logic [35:0] INCREMENT_LIMIT = {18'h3ffff, 18'h00000};
  localparam logic [19:0] WINDOW_LAST = 20'h3ffff;

  // Stage 0: input register
  logic        stage0_valid;
  logic [8:0]  stage0_flow;
  logic [13:0] stage0_len;
  logic [19:0] stage0_arrival;
  logic [27:0] stage0_rate;
  logic [17:0] stage0_bound;

  // Stage 1: state read and partial products
  logic        stage1_valid;
  logic [8:0]  stage1_flow;
  logic [13:0] stage1_len;
  logic [19:0] stage1_arrival;
  logic [17:0] stage1_bound;
  logic [34:0] stage1_product_low;
  logic [34:0] stage1_product_high;
  logic [3:0]  stage1_ram_select;
  logic        stage1_state_valid;
  logic        stage1_bypass_near;
  logic        stage1_bypass_far;
  logic [37:0] stage1_bypass_state;

  // Stage 2: eligible time and increment
  logic        stage2_valid;
  logic [8:0]  stage2_flow;
  logic [13:0] stage2_len;
  logic [17:0] stage2_bound;
  logic [37:0] stage2_eligible;
  logic [35:0] stage2_increment;
  logic        stage2_saturated;
  logic        stage2_window;

  // Stage 3: insertion request and write-back
  logic        stage3_valid;
  logic [8:0]  stage3_flow;
  logic [13:0] stage3_len;
  logic [19:0] stage3_key;
  logic [19:0] stage3_deadline;
  logic [37:0] stage3_state;
  logic        stage3_saturated;
  logic        stage3_window;

  // Register the request
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage0_valid <= 1'b0;
    else
      stage0_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    stage0_flow <= req_flow;
    stage0_len <= req_len;
    stage0_arrival <= req_arrival;
    stage0_rate <= req_rate;
    stage0_bound <= req_bound;
  end

  // Store the new state with its value rounded up
  logic [19:0] state_ceiling;
  logic [63:0] state_word;

  assign state_ceiling = stage3_state[37:18] + {19'd0, stage3_state[17:0] != 18'd0};
  assign state_word = {6'd0, state_ceiling, stage3_state};

  // Read the addressed flow-state SRAM
  logic [3:0]   read_enable;
  logic [3:0]   write_enable;
  logic [255:0] ram_data;

  for (genvar ram = 0; ram < STATE_RAMS; ram++) begin : g_state
    assign read_enable[ram] = stage0_valid && stage0_flow[8:7] == 2'(ram);
    assign write_enable[ram] = stage3_valid && stage3_flow[8:7] == 2'(ram);
  end

  tsched_state_ram u_state0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (stage0_flow[6:0]),
    .read_data     (ram_data[0 +: 64]),
    .write_enable  (write_enable[0]),
    .write_address (stage3_flow[6:0]),
    .write_data    (state_word)
  );

  tsched_state_ram u_state1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (stage0_flow[6:0]),
    .read_data     (ram_data[64 +: 64]),
    .write_enable  (write_enable[1]),
    .write_address (stage3_flow[6:0]),
    .write_data    (state_word)
  );

  tsched_state_ram u_state2 (
    .clk           (clk),
    .read_enable   (read_enable[2]),
    .read_address  (stage0_flow[6:0]),
    .read_data     (ram_data[128 +: 64]),
    .write_enable  (write_enable[2]),
    .write_address (stage3_flow[6:0]),
    .write_data    (state_word)
  );

  tsched_state_ram u_state3 (
    .clk           (clk),
    .read_enable   (read_enable[3]),
    .read_address  (stage0_flow[6:0]),
    .read_data     (ram_data[192 +: 64]),
    .write_enable  (write_enable[3]),
    .write_address (stage3_flow[6:0]),
    .write_data    (state_word)
  );

  // Read the validity count
  logic read_state_valid;

  tsched_flow_valid u_valid (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .now_quarter    (now[19:18]),
    .read_flow      (stage0_flow),
    .read_valid     (read_state_valid),
    .update         (stage3_valid),
    .update_flow    (stage3_flow),
    .update_quarter (stage3_state[37:36])
  );

  // Form partial products of length and inverse rate
  logic [34:0] product_low;
  logic [34:0] product_high;

  assign product_low = {28'd0, stage0_len[6:0]} * {7'd0, stage0_rate};
  assign product_high = {28'd0, stage0_len[13:7]} * {7'd0, stage0_rate};

  // Find earlier requests of the same flow still in the pipeline
  logic        match_near;
  logic        match_middle;
  logic        match_far;
  logic [37:0] next_state;

  assign match_near = stage1_valid && stage1_flow == stage0_flow;
  assign match_middle = stage2_valid && stage2_flow == stage0_flow;
  assign match_far = stage3_valid && stage3_flow == stage0_flow;

  // The nearest earlier request is taken from the stage 2 adder one cycle later, since its
  // result is not registered yet. The two older ones are captured here: the one in stage 3
  // writes its SRAM word at the same edge as this read, which returns the old word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_bypass_near <= 1'b0;
      stage1_bypass_far <= 1'b0;
      stage1_ram_select <= 4'd0;
    end
    else begin
      stage1_valid <= stage0_valid;
      stage1_bypass_near <= stage0_valid && match_near;
      stage1_bypass_far <= stage0_valid && !match_near && (match_middle || match_far);
      stage1_ram_select <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    stage1_flow <= stage0_flow;
    stage1_len <= stage0_len;
    stage1_arrival <= stage0_arrival;
    stage1_bound <= stage0_bound;
    stage1_product_low <= product_low;
    stage1_product_high <= product_high;
    stage1_state_valid <= read_state_valid;
    if (match_middle)
      stage1_bypass_state <= next_state;
    else
      stage1_bypass_state <= stage3_state;
  end

  // Select the addressed SRAM word
  logic [63:0] ram_word;
  logic [37:0] ram_state;
  logic [19:0] ram_ceiling;

  always_comb begin
    ram_word = '0;
    for (int ram = 0; ram < STATE_RAMS; ram++) begin
      if (stage1_ram_select[ram])
        ram_word = ram_word | ram_data[ram*64 +: 64];
    end
  end

  assign ram_state = ram_word[37:0];
  assign ram_ceiling = ram_word[57:38];

  // Compare the arrival time with the stored word in blocks
  // Synthesis sees the SRAM output at time zero and would fold a plain
  // subtraction into a ripple chain, so the block results are kept as nets.
  localparam int BLOCKS = 4;
  localparam int BLOCK_BITS = 5;

  logic [19:0]       take_arrival;
  logic [19:0]       take_ceiling;
  logic [19:0]       lead_state;
  logic [19:0]       lead_arrival;
  (* keep *) logic [BLOCKS-1:0] take_less;
  (* keep *) logic [BLOCKS-1:0] take_equal;
  (* keep *) logic [BLOCKS-1:0] lead_less;
  (* keep *) logic [BLOCKS-1:0] lead_equal;

  assign take_arrival = {1'b0, stage1_arrival[18:0]};
  assign take_ceiling = {1'b0, ram_ceiling[18:0]};
  assign lead_state = {2'd0, ram_state[35:18]};
  assign lead_arrival = {2'd0, stage1_arrival[17:0]};

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    assign take_less[block] = take_arrival[block*BLOCK_BITS +: BLOCK_BITS] < take_ceiling[block*BLOCK_BITS +: BLOCK_BITS];
    assign take_equal[block] = take_arrival[block*BLOCK_BITS +: BLOCK_BITS] == take_ceiling[block*BLOCK_BITS +: BLOCK_BITS];
    assign lead_less[block] = lead_state[block*BLOCK_BITS +: BLOCK_BITS] < lead_arrival[block*BLOCK_BITS +: BLOCK_BITS];
    assign lead_equal[block] = lead_state[block*BLOCK_BITS +: BLOCK_BITS] == lead_arrival[block*BLOCK_BITS +: BLOCK_BITS];
  end

  // Join the blocks into the borrows of the two subtractions
  logic take_borrow;
  logic lead_borrow;

  always_comb begin
    take_borrow = 1'b0;
    lead_borrow = 1'b0;
    for (int block = 0; block < BLOCKS; block++) begin
      take_borrow = take_less[block] || (take_equal[block] && take_borrow);
      lead_borrow = lead_less[block] || (lead_equal[block] && lead_borrow);
    end
  end

  // Decide from the stored word
  // The word also holds NE rounded up. An arrival time with a zero fraction is
  // earlier than NE exactly when it is earlier than NE rounded up, which is
  // bit 19 of arrival - ceiling. The clamp tests bits 19:18 of NE_int - arrival.
  logic [1:0] arrival_next_quarter;
  logic       beyond_same;
  logic       beyond_next;
  logic       ram_take;
  logic       ram_beyond;

  assign arrival_next_quarter = stage1_arrival[19:18] + 2'd1;
  assign beyond_same = ram_state[37:36] != stage1_arrival[19:18];
  assign beyond_next = ram_state[37:36] != arrival_next_quarter;
  assign ram_take = stage1_state_valid && (stage1_arrival[19] ^ ram_ceiling[19] ^ take_borrow);
  assign ram_beyond = lead_borrow ? beyond_next : beyond_same;

  // Decide from the request one ahead and from the bypass register
  logic [37:0] arrival_state;
  logic [37:0] near_difference;
  logic [19:0] near_lead;
  logic        near_take;
  logic        near_beyond;
  logic [37:0] far_difference;
  logic [19:0] far_lead;
  logic        far_take;
  logic        far_beyond;

  assign arrival_state = {stage1_arrival, 18'd0};

  assign near_difference = arrival_state - next_state;
  assign near_lead = next_state[37:18] - stage1_arrival;
  assign near_take = near_difference[37];
  assign near_beyond = near_lead[19:18] != 2'd0;

  assign far_difference = arrival_state - stage1_bypass_state;
  assign far_lead = stage1_bypass_state[37:18] - stage1_arrival;
  assign far_take = far_difference[37];
  assign far_beyond = far_lead[19:18] != 2'd0;

  // Form the eligible time from each source
  logic [37:0] limited_state;
  logic [37:0] ram_eligible;
  logic [37:0] near_eligible;
  logic [37:0] far_eligible;

  assign limited_state = {stage1_arrival + WINDOW_LAST, 18'd0};

  always_comb begin
    if (ram_take && ram_beyond)
      ram_eligible = limited_state;
    else if (ram_take)
      ram_eligible = ram_state;
    else
      ram_eligible = arrival_state;
  end

  always_comb begin
    if (near_take && near_beyond)
      near_eligible = limited_state;
    else if (near_take)
      near_eligible = next_state;
    else
      near_eligible = arrival_state;
  end

  always_comb begin
    if (far_take && far_beyond)
      far_eligible = limited_state;
    else if (far_take)
      far_eligible = stage1_bypass_state;
    else
      far_eligible = arrival_state;
  end

  // Take the nearest earlier request
  // The bypass flags are registered, so the SRAM path meets them only here.
  logic [37:0] eligible;
  logic        clamp;

  always_comb begin
    if (stage1_bypass_near) begin
      eligible = near_eligible;
      clamp = near_take && near_beyond;
    end
    else if (stage1_bypass_far) begin
      eligible = far_eligible;
      clamp = far_take && far_beyond;
    end
    else begin
      eligible = ram_eligible;
      clamp = ram_take && ram_beyond;
    end
  end

  // Sum the partial products and saturate
  logic [41:0] product;
  logic        product_saturated;
  logic [35:0] increment;

  assign product = {7'd0, stage1_product_low} + {stage1_product_high, 7'd0};
  assign product_saturated = product[41:36] != 6'd0;
  assign increment = product_saturated ? INCREMENT_LIMIT : product[35:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_saturated <= 1'b0;
      stage2_window <= 1'b0;
    end
    else begin
      stage2_valid <= stage1_valid;
      stage2_saturated <= stage1_valid && product_saturated;
      stage2_window <= stage1_valid && clamp;
    end
  end

  always_ff @(posedge clk) begin
    stage2_flow <= stage1_flow;
    stage2_len <= stage1_len;
    stage2_bound <= stage1_bound;
    stage2_eligible <= eligible;
    stage2_increment <= increment;
  end

  // Add the increment, round the key up and add the bound
  logic        round_up;
  logic [19:0] key;
  logic [19:0] deadline;

  assign next_state = stage2_eligible + {2'd0, stage2_increment};
  assign round_up = stage2_eligible[17:0] != 18'd0;
  assign key = stage2_eligible[37:18] + {19'd0, round_up};
  assign deadline = stage2_eligible[37:18] + {2'd0, stage2_bound} + {19'd0, round_up};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_saturated <= 1'b0;
      stage3_window <= 1'b0;
    end
    else begin
      stage3_valid <= stage2_valid;
      stage3_saturated <= stage2_saturated;
      stage3_window <= stage2_window;
    end
  end

  always_ff @(posedge clk) begin
    stage3_flow <= stage2_flow;
    stage3_len <= stage2_len;
    stage3_key <= key;
    stage3_deadline <= deadline;
    stage3_state <= next_state;
  end

  // Present the insertion request
  assign insert_valid = stage3_valid;
  assign insert_key = stage3_key;
  assign insert_deadline = stage3_deadline;
  assign insert_flow = stage3_flow;
  assign insert_len = stage3_len;
  assign saturated = stage3_saturated;
  assign window = stage3_window;

endmodule
