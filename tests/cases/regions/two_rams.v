// Two block RAMs, so that one can be given a region whose only EBR site holds the other.
module two_rams (
    input  wire        clk,
    input  wire        write,
    input  wire [8:0]  write_address,
    input  wire [8:0]  read_address,
    input  wire [17:0] write_data,
    output reg  [17:0] first,
    output reg  [17:0] second
);
    reg [17:0] first_memory [0:511];
    reg [17:0] second_memory [0:511];

    always @(posedge clk) begin
        if (write)
            first_memory[write_address] <= write_data;
        first <= first_memory[read_address];
    end

    always @(posedge clk) begin
        if (!write)
            second_memory[write_address] <= ~write_data;
        second <= second_memory[read_address];
    end
endmodule
