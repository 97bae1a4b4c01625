// Codeword buffer SRAM that reads 0, for the proofs of mutants 13 and 109. Its read data reaches the
// outputs only XORed with the tile's free error beat, and neither mutant touches it.
module fakeram7_64x256 (
    output [255:0] rd_out,
    input  [5:0]   addr_in,
    input          we_in,
    input  [255:0] wd_in,
    input          clk,
    input          ce_in
);

    assign rd_out = 256'd0;

endmodule
