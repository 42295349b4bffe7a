// Lost line closed on the px side

module link_close (
    input  logic        clk,
    input  logic        rst,
    input  logic        link_rst,

    // descriptor FIFO
    input  logic        fifo_valid,
    output logic        fifo_ready,
    input  logic [89:0] fifo_data,

    // descriptors to the line banks
    output logic        desc_valid,
    input  logic        desc_ready,
    output logic [89:0] desc_data
);

    // follow the last descriptor passed on
    logic        have_good;
    logic [31:0] last_number;
    logic [19:0] last_row;
    logic [24:0] last_fields;
    logic        owing, fifo_take, took, close_take;
    logic [76:0] taken;

    // The lost descriptor goes ahead of the FIFO, which waits behind it.
    assign fifo_ready = desc_ready && !owing;
    assign fifo_take = fifo_valid && fifo_ready;
    assign close_take = owing && desc_ready;

    // The FIFO's valid comes late in the clock, so the fields of a taken
    // descriptor are kept a clock later from a copy of the FIFO output.
    always_ff @(posedge clk) begin
        taken <= fifo_data[76:0];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            have_good <= 1'b0;
            last_number <= '0;
            last_row <= '0;
            last_fields <= '0;
            owing <= 1'b0;
            took <= 1'b0;
        end else begin
            took <= fifo_take;
            if (took) begin
                last_number <= taken[31:0];
                last_row <= taken[51:32];
                last_fields <= taken[76:52];
            end
            if (fifo_take) begin
                if (fifo_data[77] || have_good)
                    have_good <= !fifo_data[79];
                if (fifo_data[80])
                    have_good <= 1'b0;
            end

            // A link reset that finds the swath open owes one lost
            // descriptor. It is offered until the line banks take it, past
            // the end of the reset if they have no buffer for it yet.
            if (link_rst && have_good)
                owing <= 1'b1;
            if (close_take) begin
                owing <= 1'b0;
                have_good <= 1'b0;
            end
        end
    end

    // The word domain may have no clock, so the lost descriptor is built
    // here: the line after the last one passed on, with the fields of the
    // last good line and the row stepped in the scan direction. It is owed
    // only while the FIFO is held in reset, at least a clock after the last
    // take, so the fields that it is built from have settled.
    logic [31:0] lost_number;
    logic [19:0] lost_row;

    assign lost_number = last_number + 1'b1;
    assign lost_row = last_row + (last_fields[24] ? 20'hFFFFF : 20'd1);

    assign desc_valid = fifo_valid || owing;
    assign desc_data = owing ? {9'd0, 4'b1000, last_fields, lost_row, lost_number} : fifo_data;

endmodule
