// CRC-64/ECMA-182 state advanced over 256 zero bits.
module crc_state_fold (
    input  wire [63:0] state,
    output wire [63:0] folded
);

    localparam [63:0] POLYNOMIAL = 64'h42F0E1EBA9EA3693;

    // FOLD MATRIX
    // Masks of state bits, run through 256 shifts, give one XOR tree per bit
    function [64*64-1:0] fold_masks;
        input [63:0] polynomial;
        reg   [64*64-1:0] masks;
        reg   [63:0]      feedback;
        integer           step;
        integer           state_bit;
        begin
            for (state_bit = 0; state_bit < 64; state_bit = state_bit + 1) begin
                masks[64*state_bit +: 64] = 64'd1 << state_bit;
            end
            for (step = 0; step < 256; step = step + 1) begin
                feedback = masks[63*64 +: 64];
                masks = {masks[0 +: 63*64], 64'd0};
                for (state_bit = 0; state_bit < 64; state_bit = state_bit + 1) begin
                    if (polynomial[state_bit]) begin
                        masks[64*state_bit +: 64] = masks[64*state_bit +: 64] ^ feedback;
                    end
                end
            end
            fold_masks = masks;
        end
    endfunction

    localparam [64*64-1:0] FOLD_MASKS = fold_masks(POLYNOMIAL);

    genvar index;
    generate
        for (index = 0; index < 64; index = index + 1) begin : gen_fold
            assign folded[index] = ^(state & FOLD_MASKS[64*index +: 64]);
        end
    endgenerate

endmodule
