// Codeword buffer SRAM of one lane, 64 words of 240 bits.
module cw_ram (
    input          clk,
    input          chip_enable,
    input          write_enable,
    input  [5:0]   address,
    input  [239:0] write_data,
    output [239:0] read_data
);

    // Bits 255:240 of the macro are not used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    fakeram7_64x256 u_macro (
        .rd_out  (read_word),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   ({16'd0, write_data}),
        .clk     (clk),
        .ce_in   (chip_enable)
    );

    assign read_data = read_word[239:0];

endmodule
