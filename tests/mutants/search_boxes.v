// Root evaluation of the search left out of the proof of mutant 92, which compares the valid and early
// flags only
(* blackbox *)
module root_group #(
    parameter integer FIRST = 0,
    parameter integer COUNT = 8
) (
    input  [159:0]     term,
    output [COUNT-1:0] zero
);
endmodule

(* blackbox *)
module gf_const_mul #(
    parameter integer POWER = 0
) (
    input  [9:0] value,
    output [9:0] product
);
endmodule
