module port_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // two entries, each with a valid flag, and registered slots: out_ready reaches three flops through
  // one gate each, and the data leaves from a register through one multiplexer
  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            full;
  logic                  write_slot;
  logic                  read_slot;
  logic                  push;
  logic                  pop;

  assign in_ready  = !full[write_slot];
  assign out_valid = full[read_slot];
  assign out_data  = entry[read_slot];
  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      full       <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (push && write_slot == 1'(slot)) begin
          full[slot] <= 1'b1;
        end else if (pop && read_slot == 1'(slot)) begin
          full[slot] <= 1'b0;
        end
      end
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_slot] <= in_data;
    end
  end

endmodule
