// Table clear sequence that writes every bucket invalid after reset.
module table_clear (
    input  wire       clk,
    input  wire       rst_n,
    output wire       clearing,
    output reg  [7:0] clear_bucket,
    output reg        clear_done
);

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_bucket <= 8'd0;
            clear_done <= 1'b0;
        end else if (!clear_done) begin
            clear_bucket <= clear_bucket + 8'd1;
            if (clear_bucket == 8'd255) begin
                clear_done <= 1'b1;
            end
        end
    end

    assign clearing = ~clear_done;

endmodule
