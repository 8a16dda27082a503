// Late pick between the two prepared way macro accesses.
module way_control_select (
    input  wire        probe_soon,
    input  wire [12:0] when_soon,
    input  wire [12:0] when_free,
    output wire [12:0] controls
);

    assign controls = probe_soon ? when_soon : when_free;

endmodule
