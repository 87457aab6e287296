module merge_stage #(
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  width_in,
  output logic [4:0]  width,
  input  logic        parity_in,
  output logic        parity,
  input  logic        done_in,
  output logic        done,
  // the first column has no upstream
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        up_valid,
  input  logic [47:0] up_data,
  input  logic [11:0] up_column,
  input  logic [11:0] up_row,
  input  logic [2:0]  up_stripe,
  input  logic        up_eof,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        up_ready,
  input  logic        lower_valid,
  input  logic [47:0] lower_data,
  input  logic [8:0]  lower_x,
  input  logic [11:0] lower_y,
  input  logic        lower_eof,
  output logic        lower_ready,
  input  logic        upper_valid,
  input  logic [47:0] upper_data,
  input  logic [8:0]  upper_x,
  input  logic [11:0] upper_y,
  input  logic        upper_eof,
  output logic        upper_ready,
  output logic        out_valid,
  output logic [47:0] out_data,
  output logic [11:0] out_column,
  output logic [11:0] out_row,
  output logic [2:0]  out_stripe,
  output logic        out_eof,
  input  logic        out_ready
);

  localparam int LOWER = 2 * COLUMN;
  localparam int UPPER = LOWER + 1;

  // stripe offsets, one register per column
  // an offset is a multiple of 16, so only its bits [11:4] are kept and added
  logic [7:0] lower_offset;
  logic [7:0] upper_offset;

  always_ff @(posedge clk) begin
    width        <= width_in;
    upper_offset <= 8'(width_in) * 8'(UPPER);
  end

  // frame parity, one register per column
  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
    end else begin
      parity <= parity_in;
    end
  end

  // frame done, one register per column
  // it has no reset, so that a pixel reset cannot take away a frame that has left the engine
  always_ff @(posedge clk) begin
    done <= done_in;
  end

  // partition entries
  // each partition's stream is registered as it arrives, before any logic, and its ready is a register
  logic        lower_held;
  logic [47:0] lower_held_data;
  logic [8:0]  lower_held_x;
  logic [11:0] lower_held_y;
  logic        lower_held_eof;
  logic        lower_take;
  logic        upper_held;
  logic [47:0] upper_held_data;
  logic [8:0]  upper_held_x;
  logic [11:0] upper_held_y;
  logic        upper_held_eof;
  logic        upper_take;

  skid_buffer #(
    .WIDTH (70)
  ) u_lower_entry (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (lower_valid),
    .in_data   ({lower_data, lower_x, lower_y, lower_eof}),
    .in_ready  (lower_ready),
    .out_valid (lower_held),
    .out_data  ({lower_held_data, lower_held_x, lower_held_y, lower_held_eof}),
    .out_ready (lower_take)
  );

  skid_buffer #(
    .WIDTH (70)
  ) u_upper_entry (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (upper_valid),
    .in_data   ({upper_data, upper_x, upper_y, upper_eof}),
    .in_ready  (upper_ready),
    .out_valid (upper_held),
    .out_data  ({upper_held_data, upper_held_x, upper_held_y, upper_held_eof}),
    .out_ready (upper_take)
  );

  // frame gates
  // a partition that has sent the end of its frame waits in its entry until the whole frame has left the engine
  logic lower_phase;
  logic upper_phase;
  logic lower_phase_next;
  logic upper_phase_next;
  logic lower_gate;
  logic upper_gate;
  logic lower_open;
  logic upper_open;

  assign lower_phase_next = lower_phase ^ (lower_take && lower_held_eof);
  assign upper_phase_next = upper_phase ^ (upper_take && upper_held_eof);

  always_ff @(posedge clk) begin
    if (rst) begin
      lower_phase <= 1'b0;
      upper_phase <= 1'b0;
      lower_gate  <= 1'b1;
      upper_gate  <= 1'b1;
    end else begin
      lower_phase <= lower_phase_next;
      upper_phase <= upper_phase_next;
      lower_gate  <= lower_phase_next == parity_in;
      upper_gate  <= upper_phase_next == parity_in;
    end
  end

  assign lower_open = lower_held && lower_gate;
  assign upper_open = upper_held && upper_gate;

  // a partition's pixel enters the chain only in the frame that the chain is in
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lower_take && lower_phase != parity_in));
      assert (!(upper_take && upper_phase != parity_in));
    end
  end

  // weighted arbitration
  // the local pair gets one turn in COLUMN + 1 and the upstream the rest, in proportion to the stripes behind each
  logic        chain_valid;
  logic [47:0] chain_data;
  logic [11:0] chain_column;
  logic [11:0] chain_row;
  logic [2:0]  chain_stripe;
  logic        chain_eof;
  logic        chain_turn;
  logic        local_valid;
  logic        stage_valid;
  logic        stage_ready;
  logic        pick_chain;
  logic        pick_upper;
  logic        pick_lower;
  logic        prefer_upper;

  assign local_valid = lower_open || upper_open;
  assign stage_valid = chain_valid || local_valid;
  assign pick_chain  = chain_valid && (chain_turn || !local_valid);
  assign pick_upper  = !pick_chain && upper_open && (prefer_upper || !lower_open);
  assign pick_lower  = !pick_chain && lower_open && !pick_upper;

  assign upper_take = stage_ready && pick_upper;
  assign lower_take = stage_ready && pick_lower;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_upper <= 1'b0;
    end else if (lower_take) begin
      prefer_upper <= 1'b1;
    end else if (upper_take) begin
      prefer_upper <= 1'b0;
    end
  end

  // upstream entry, turns and lower offset
  if (COLUMN == 0) begin : g_first

    assign lower_offset = '0;
    assign up_ready     = 1'b0;
    assign chain_valid  = 1'b0;
    assign chain_data   = '0;
    assign chain_column = '0;
    assign chain_row    = '0;
    assign chain_stripe = '0;
    assign chain_eof    = 1'b0;
    assign chain_turn   = 1'b0;

  end else begin : g_chain

    localparam int TURN_BITS = $clog2(COLUMN + 1);
    localparam logic [TURN_BITS-1:0] LAST_TURN = TURN_BITS'(COLUMN);

    logic                 chain_ready;
    logic [TURN_BITS-1:0] turn;

    assign chain_ready = stage_ready && pick_chain;

    always_ff @(posedge clk) begin
      lower_offset <= 8'(width_in) * 8'(LOWER);
    end

    skid_buffer #(
      .WIDTH (76)
    ) u_upstream (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (up_valid),
      .in_data   ({up_data, up_column, up_row, up_stripe, up_eof}),
      .in_ready  (up_ready),
      .out_valid (chain_valid),
      .out_data  ({chain_data, chain_column, chain_row, chain_stripe, chain_eof}),
      .out_ready (chain_ready)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        turn <= '0;
      end else if (stage_valid && stage_ready) begin
        turn <= (turn == LAST_TURN) ? '0 : turn + 1'b1;
      end
    end

    assign chain_turn = turn != '0;

  end

  // selected pixel
  logic [75:0] lower_item;
  logic [75:0] upper_item;
  logic [75:0] chain_item;
  logic [75:0] stage_item;

  assign lower_item = {lower_held_data, lower_offset + {3'd0, lower_held_x[8:4]}, lower_held_x[3:0], lower_held_y, 3'(LOWER),
                       lower_held_eof};
  assign upper_item = {upper_held_data, upper_offset + {3'd0, upper_held_x[8:4]}, upper_held_x[3:0], upper_held_y, 3'(UPPER),
                       upper_held_eof};
  assign chain_item = {chain_data, chain_column, chain_row, chain_stripe, chain_eof};

  always_comb begin
    if (pick_chain) begin
      stage_item = chain_item;
    end else if (pick_upper) begin
      stage_item = upper_item;
    end else begin
      stage_item = lower_item;
    end
  end

  // output register
  // the last stage drives the port from these registers too, and the port's ready only enables them
  skid_buffer #(
    .WIDTH (76)
  ) u_output (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (stage_valid),
    .in_data   (stage_item),
    .in_ready  (stage_ready),
    .out_valid (out_valid),
    .out_data  ({out_data, out_column, out_row, out_stripe, out_eof}),
    .out_ready (out_ready)
  );

endmodule
