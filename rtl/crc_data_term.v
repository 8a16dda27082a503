// CRC-64/ECMA-182 contribution of one 256-bit beat, taken from a zero state.
module crc_data_term (
    input  wire [255:0] data,
    output wire [63:0]  term
);

    localparam [63:0] POLYNOMIAL = 64'h42F0E1EBA9EA3693;

    // TERM MATRIX
    // The bit-serial register is run on masks of data bits, so that every
    // term bit comes out as one balanced XOR tree instead of a 256-deep chain.
    // Byte 0 of the beat goes first, each byte most significant bit first.
    function [64*256-1:0] term_masks;
        input [63:0] polynomial;
        reg   [64*256-1:0] masks;
        reg   [255:0]      feedback;
        integer            byte_index;
        integer            bit_index;
        integer            state_bit;
        begin
            for (state_bit = 0; state_bit < 64; state_bit = state_bit + 1) begin
                masks[256*state_bit +: 256] = 256'd0;
            end
            for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
                for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
                    feedback = masks[63*256 +: 256];
                    feedback[8*byte_index + bit_index] = ~feedback[8*byte_index + bit_index];
                    masks = {masks[0 +: 63*256], 256'd0};
                    for (state_bit = 0; state_bit < 64; state_bit = state_bit + 1) begin
                        if (polynomial[state_bit]) begin
                            masks[256*state_bit +: 256] = masks[256*state_bit +: 256] ^ feedback;
                        end
                    end
                end
            end
            term_masks = masks;
        end
    endfunction

    localparam [64*256-1:0] TERM_MASKS = term_masks(POLYNOMIAL);

    genvar index;
    generate
        for (index = 0; index < 64; index = index + 1) begin : gen_term
            assign term[index] = ^(data & TERM_MASKS[256*index +: 256]);
        end
    endgenerate

endmodule
