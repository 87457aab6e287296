module out_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [47:0] push_rgb,
  input  logic [8:0]  push_x,
  input  logic [11:0] push_y,
  input  logic        push_eof,
  input  logic        reserve,
  output logic        slot_free,
  output logic        empty,
  output logic        out_valid,
  output logic [47:0] out_data,
  output logic [8:0]  out_x,
  output logic [11:0] out_y,
  output logic        out_eof,
  input  logic        out_ready
);

  localparam int DEPTH = 32;
  localparam int INDEX_BITS = 5;
  localparam int WIDTH = 70;

  logic [INDEX_BITS:0]   write_pointer;
  logic [INDEX_BITS:0]   read_pointer;
  logic [INDEX_BITS:0]   outstanding;
  logic [INDEX_BITS:0]   outstanding_next;
  logic                  stored_none;
  logic                  stored_full;
  logic                  pop;
  logic                  stage_ready;

  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0]            entry_load;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]            head;

  assign stored_none = write_pointer == read_pointer;
  assign stored_full = write_pointer == {~read_pointer[INDEX_BITS], read_pointer[INDEX_BITS-1:0]};
  assign pop = !stored_none && stage_ready;

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : entries
    assign entry_load[i] = push_valid && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .clk_gated (entry_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= {push_eof, push_y, push_x, push_rgb};
    end

    assign entry[i] = word;
  end

  assign head = entry[read_pointer[INDEX_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // reservations: issued pixels whose result has not yet left the storage
  assign outstanding_next = outstanding + (INDEX_BITS+1)'(reserve) - (INDEX_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      slot_free <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      slot_free <= outstanding_next < (INDEX_BITS+1)'(DEPTH);
    end
  end

  // output stage, the port registers
  skid_buffer #(
    .WIDTH (WIDTH)
  ) u_output (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (pop),
    .in_data   (head),
    .in_ready  (stage_ready),
    .out_valid (out_valid),
    .out_data  ({out_eof, out_y, out_x, out_data}),
    .out_ready (out_ready)
  );

  assign empty = outstanding == '0 && !out_valid && stage_ready;

  // flow rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(reserve && !slot_free));
      assert (!(push_valid && stored_full));
      assert (!(pop && outstanding == '0));
    end
  end

endmodule
