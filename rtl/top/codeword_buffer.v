// Codeword buffer of one lane: a ring of 192 beats in the SRAM, three beats to a word.
// Every aligned beat is written, and each beat reaches the corrector exactly 106 cycles after it left
// the aligner. A cycle counter modulo 3 gives phase 0 to the read and phase 1 to the write. The word
// read in phase 0 is on the read data in phase 1, where its position 0 goes straight to the corrector,
// and positions 1 and 2 follow from the held beat in phases 2 and 0.
module codeword_buffer (
    input          clk,
    input          rst_n,
    input  [79:0]  beat_data,
    output         ram_enable,
    output         ram_write,
    output [5:0]   ram_address,
    output [239:0] ram_write_data,
    input  [239:0] ram_read_data,
    output [79:0]  direct_beat,
    output [79:0]  held_beat,
    output         direct_select
);

    // The read of a word is 101 cycles after its write, which is 34 writes later in the ring.
    localparam [5:0] READ_BEHIND = 6'd30;

    reg [2:0]  phase_q;
    reg [5:0]  write_word_q;
    reg        ram_enable_q;
    reg        ram_write_q;
    reg [5:0]  ram_address_q;
    reg [79:0] stage_q [0:3];
    reg [79:0] held_high_q;
    reg [79:0] held_low_q;

    // slot phase, one-hot
    always @(posedge clk) begin
        if (!rst_n) begin
            phase_q <= 3'b001;
            write_word_q <= 6'd0;
            ram_enable_q <= 1'b0;
            ram_write_q <= 1'b0;
        end else begin
            phase_q <= {phase_q[1:0], phase_q[2]};
            if (phase_q[1])
                write_word_q <= write_word_q + 6'd1;
            ram_enable_q <= phase_q[0] | phase_q[2];
            ram_write_q <= phase_q[0];
        end
    end

    always @(posedge clk) begin
        ram_address_q <= phase_q[2] ? write_word_q + READ_BEHIND : write_word_q;
    end

    // write word assembly
    // The write data is registered next to the SRAM (stage 0), far from the aligner. A beat that leaves
    // the aligner in phase 0 opens a word, whose last beat then reaches stage 0 in the next phase 0,
    // which is a read slot. So we write one cycle later, in phase 1, from stages 1 to 3.
    always @(posedge clk) begin
        stage_q[0] <= beat_data;
        stage_q[1] <= stage_q[0];
        stage_q[2] <= stage_q[1];
        stage_q[3] <= stage_q[2];
    end

    // positions 1 and 2 of the word read
    always @(posedge clk) begin
        held_high_q <= ram_read_data[239:160];
        held_low_q <= phase_q[1] ? ram_read_data[159:80] : held_high_q;
    end

    assign ram_enable = ram_enable_q;
    assign ram_write = ram_write_q;
    assign ram_address = ram_address_q;
    assign ram_write_data = {stage_q[1], stage_q[2], stage_q[3]};
    assign direct_beat = ram_read_data[79:0];
    assign held_beat = held_low_q;
    assign direct_select = phase_q[2];

endmodule
