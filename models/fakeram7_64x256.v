// Behavioural model of the kit's 64x256 single-port SRAM.
// The read word is on rd_out only in the cycle after a read, and rd_out is unknown in every other
// cycle, so that nothing can rely on it holding.
module fakeram7_64x256 (
    output reg [255:0] rd_out,
    input      [5:0]   addr_in,
    input              we_in,
    input      [255:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [255:0] memory [0:63];

    always @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
    end

    always @(posedge clk) begin
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];
        else
            rd_out <= {256{1'bx}};
    end

endmodule
