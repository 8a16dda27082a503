// Tag compare of the two way macros that face one macro channel.
module way_compare (
    input  wire [2*128-1:0] ram_words,
    input  wire [53:0]      read_tag,

    output wire [1:0]       way_hit,
    output wire [1:0]       way_valid,
    output wire [2*48-1:0]  way_pba,
    output wire [2*16-1:0]  way_age
);

    genvar way;
    generate
        for (way = 0; way < 2; way = way + 1) begin : gen_way
            wire        valid = ram_words[128*way + 127];
            wire [53:0] tag = ram_words[128*way + 73 +: 54];

            assign way_valid[way] = valid;
            assign way_hit[way] = valid & (tag == read_tag);
            assign way_pba[48*way +: 48] = ram_words[128*way + 25 +: 48];
            assign way_age[16*way +: 16] = ram_words[128*way + 9 +: 16];
        end
    endgenerate

endmodule
