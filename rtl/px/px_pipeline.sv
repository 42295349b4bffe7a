// Registration, comparison and extraction

module px_pipeline #(
    parameter int REGION_BITS = 3
) (
    input  logic         clk,
    input  logic         rst,

    // from the memory scheduler
    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [237:0] desc_data,
    input  logic         live_valid,
    output logic         live_ready,
    input  logic [31:0]  live_data,
    input  logic         test_valid,
    output logic         test_ready,
    input  logic [31:0]  test_data,
    input  logic         test_lost,
    input  logic         early_valid,
    output logic         early_ready,
    input  logic [31:0]  early_data,
    input  logic         early_lost,

    // offsets table for the scheduler
    input  logic [3:0]   offset_index,
    output logic [47:0]  offset_entry,

    // records and crops
    output logic         rec_valid,
    input  logic         rec_ready,
    output logic [31:0]  rec_data,
    output logic         rec_last,
    output logic         crop_valid,
    input  logic         crop_ready,
    output logic [31:0]  crop_data,
    output logic         crop_last,
    output logic         crop_granted,
    output logic         crop_withdrawn,
    input  logic         crop_drop_in,
    input  logic         log_overflow_in,
    input  logic [31:0]  record_base,

    // register port, offsets 0x100 to 0x3FF of the px window
    input  logic         rb_req,
    input  logic         rb_we,
    input  logic [11:0]  rb_addr,
    input  logic [31:0]  rb_wdata,
    output logic         rb_ack,
    output logic [31:0]  rb_rdata,
    output logic         rb_err
);

    localparam int INFO_W = 151;

    logic [8*(1<<REGION_BITS)-1:0]  gain_table;
    logic [12*(1<<REGION_BITS)-1:0] floor_table;
    logic [255:0]                   counters;

    compare_regs #(.REGION_BITS(REGION_BITS)) regs (
        .clk         (clk),
        .rst         (rst),
        .rb_req      (rb_req),
        .rb_we       (rb_we),
        .rb_addr     (rb_addr),
        .rb_wdata    (rb_wdata),
        .rb_ack      (rb_ack),
        .rb_rdata    (rb_rdata),
        .rb_err      (rb_err),
        .offset_index(offset_index),
        .offset_entry(offset_entry),
        .gain_table  (gain_table),
        .floor_table (floor_table),
        .counters    (counters)
    );

    // registration
    logic              line_gate, hold;
    logic [15:0]       next_index;
    logic              reg_valid, reg_first, reg_last;
    logic [INFO_W-1:0] reg_info;
    logic [31:0]       reg_t, reg_rl, reg_re;

    registration #(.INFO_W(INFO_W)) registration (
        .clk        (clk),
        .rst        (rst),
        .desc_valid (desc_valid),
        .desc_ready (desc_ready),
        .desc_data  (desc_data),
        .live_valid (live_valid),
        .live_ready (live_ready),
        .live_data  (live_data),
        .test_valid (test_valid),
        .test_ready (test_ready),
        .test_data  (test_data),
        .test_lost  (test_lost),
        .early_valid(early_valid),
        .early_ready(early_ready),
        .early_data (early_data),
        .early_lost (early_lost),
        .line_gate  (line_gate),
        .hold       (hold),
        .next_index (next_index),
        .out_valid  (reg_valid),
        .out_first  (reg_first),
        .out_last   (reg_last),
        .out_info   (reg_info),
        .out_t      (reg_t),
        .out_rl     (reg_rl),
        .out_re     (reg_re)
    );

    // comparison
    logic              cmp_valid, cmp_first, cmp_last;
    logic [INFO_W-1:0] cmp_info;
    logic [3:0]        cmp_defect, cmp_suppressed, cmp_bright;
    logic [47:0]       cmp_strength, cmp_n;
    logic [31:0]       cmp_t, cmp_rl;

    compare #(.INFO_W(INFO_W), .REGION_BITS(REGION_BITS)) compare (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (reg_valid),
        .in_first      (reg_first),
        .in_last       (reg_last),
        .in_info       (reg_info),
        .in_t          (reg_t),
        .in_rl         (reg_rl),
        .in_re         (reg_re),
        .gain_table    (gain_table),
        .floor_table   (floor_table),
        .out_valid     (cmp_valid),
        .out_first     (cmp_first),
        .out_last      (cmp_last),
        .out_info      (cmp_info),
        .out_defect    (cmp_defect),
        .out_suppressed(cmp_suppressed),
        .out_bright    (cmp_bright),
        .out_strength  (cmp_strength),
        .out_n         (cmp_n),
        .out_t         (cmp_t),
        .out_rl        (cmp_rl)
    );

    // extraction
    extract #(.INFO_W(INFO_W)) extract (
        .clk            (clk),
        .rst            (rst),
        .in_valid       (cmp_valid),
        .in_first       (cmp_first),
        .in_last        (cmp_last),
        .in_info        (cmp_info),
        .in_defect      (cmp_defect),
        .in_suppressed  (cmp_suppressed),
        .in_bright      (cmp_bright),
        .in_strength    (cmp_strength),
        .in_n           (cmp_n),
        .in_t           (cmp_t),
        .in_rl          (cmp_rl),
        .next_index     (next_index),
        .line_gate      (line_gate),
        .hold           (hold),
        .rec_valid      (rec_valid),
        .rec_ready      (rec_ready),
        .rec_data       (rec_data),
        .rec_last       (rec_last),
        .crop_valid     (crop_valid),
        .crop_ready     (crop_ready),
        .crop_data      (crop_data),
        .crop_last      (crop_last),
        .crop_granted   (crop_granted),
        .crop_withdrawn (crop_withdrawn),
        .crop_drop_in   (crop_drop_in),
        .log_overflow_in(log_overflow_in),
        .record_base    (record_base),
        .counters       (counters)
    );

endmodule
