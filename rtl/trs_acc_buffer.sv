module trs_acc_buffer #(
  parameter int WIDTH = 1
)(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_word,
  output logic space,
  output logic present,
  output logic [WIDTH-1:0] head,
  input  logic take
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0] count;
  logic [1:0] count_next;
  logic read_slot;
  logic write_slot;

  assign count_next = count + {1'b0, in_valid} - {1'b0, take};
  assign present = count != 2'd0;
  assign head = entry[read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
      space <= 1'b0;
    end else begin
      count <= count_next;
      space <= count_next != 2'd2;
      if (in_valid) begin
        write_slot <= !write_slot;
      end
      if (take) begin
        read_slot <= !read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_slot] <= in_word;
    end
  end

endmodule
