// Transmit frame builder

module frame_tx #(
    parameter logic [15:0] REGISTER_PORT = 16'd7000,
    parameter logic [15:0] DATA_PORT = 16'd7001
) (
    input  logic        clk,
    input  logic        rst,

    // addresses
    input  logic [47:0] engine_mac,
    input  logic [31:0] engine_ip,
    input  logic        host_valid,
    input  logic [47:0] host_mac,
    input  logic [31:0] host_ip,

    // ARP reply
    input  logic        arp_valid,
    input  logic [47:0] arp_mac,
    input  logic [31:0] arp_ip,
    output logic        arp_done,

    // register responses: sequence, op, status, address, data
    input  logic        response_valid,
    output logic        response_ready,
    input  logic [95:0] response_data,

    // records
    input  logic        send_valid,
    input  logic [31:0] send_first,
    input  logic [5:0]  send_count,
    output logic        send_taken,
    output logic [5:0]  send_taken_count,
    output logic        fetch_valid,
    input  logic        fetch_ready,
    output logic [31:0] fetch_first,
    output logic [5:0]  fetch_count,
    input  logic        record_word_valid,
    output logic        record_word_ready,
    input  logic [31:0] record_word,

    // crops
    input  logic        crop_available,
    output logic        crop_take,
    input  logic        crop_word_valid,
    output logic        crop_word_ready,
    input  logic [31:0] crop_word,

    // to the MAC
    output logic        out_valid,
    input  logic        out_ready,
    output logic        mac_start,
    input  logic        mac_data_soon,
    output logic [7:0]  out_data,
    output logic        out_last,

    // one pulse per counted frame
    output logic        arp_event,
    output logic        response_event,
    output logic        record_event,
    output logic        crop_event,
    output logic        no_host_event,
    output logic        underrun_event
);

    localparam int PREFIX = 58;
    localparam int CROP_WORDS = 128;

    typedef enum logic [3:0] {IDLE, CHOOSE, TAKE, CROP_HEAD, PREPARE, ADD, FOLD, LOAD, SEND_PREFIX, SEND_BODY} state_t;
    typedef enum logic [1:0] {ARP, RESPONSE, RECORDS, CROP} kind_t;

    state_t      state;
    kind_t       kind;
    logic [47:0] to_mac;
    logic [31:0] to_ip;
    logic [95:0] response;
    logic [5:0]  record_count;
    logic [31:0] crop_head [3];
    logic [1:0]  head_index;
    logic [15:0] identification;

    // Choose the next frame from requests registered in IDLE: ARP,
    // register response, records, crop. Only the records offer can be
    // withdrawn in between, so it is checked again. Every take leaves one
    // cycle after the choice, from a register.
    logic want_arp;
    logic want_response;
    logic want_records;
    logic want_crop;
    logic pick_arp;
    logic pick_response;
    logic pick_records;
    logic pick_crop;

    assign pick_arp = state == CHOOSE && want_arp;
    assign pick_response = state == CHOOSE && want_response;
    assign pick_records = state == CHOOSE && want_records && send_valid;
    assign pick_crop = state == CHOOSE && want_crop;

    logic [31:0] record_first;

    always_ff @(posedge clk) begin
        arp_done <= !rst && pick_arp;
        response_ready <= !rst && pick_response;
        send_taken <= !rst && pick_records;
        crop_take <= !rst && pick_crop;
        if (state == CHOOSE) begin
            record_first <= send_first;
            record_count <= send_count;
        end
    end

    assign send_taken_count = record_count;
    assign fetch_valid = send_taken;
    assign fetch_first = record_first;
    assign fetch_count = record_count;

    // lengths and header checksum
    logic [15:0] ip_length;
    logic [15:0] udp_length;
    logic [17:0] partial [3];
    logic [19:0] sum;
    logic [16:0] folded;
    logic [15:0] checksum;


    // prefix bytes, first byte at the top
    logic [PREFIX-1:0][7:0] prefix;

    assign checksum = ~(folded[15:0] + {15'd0, folded[16]});
    logic [PREFIX-1:0][7:0] prefix_load;
    logic [5:0]             prefix_left;
    logic [15:0]            port;
    logic [127:0]           payload_head;

    function automatic logic [31:0] swap(input logic [31:0] value);
        return {value[7:0], value[15:8], value[23:16], value[31:24]};
    endfunction

    // The kind is kept a second time as flags, which select the prefix, to
    // spread its fanout over the 464 bits.
    logic is_arp;
    logic is_response;
    logic is_records;

    assign port = is_response ? REGISTER_PORT : DATA_PORT;

    // payload ahead of the body: response, records header or crop header
    assign payload_head = is_response ? {response[87:80], response[95:88], response[79:64],
                                         swap(response[63:32]), swap(response[31:0]), 32'd0}
                          : is_records ? {8'h01, 2'd0, record_count, 16'd0, 96'd0}
                          : {32'h02000000, swap(crop_head[0]), swap(crop_head[1]),
                             crop_head[2][7:0], crop_head[2][15:8], 16'd0};

    // An ARP reply ends after 42 bytes, so the tail it never sends is
    // shared with the other frames.
    assign prefix_load = is_arp
                         ? {to_mac, engine_mac, 16'h0806,
                            64'h0001_0800_0604_0002, engine_mac, engine_ip, to_mac, to_ip, payload_head}
                         : {to_mac, engine_mac, 16'h0800,
                            16'h4500, ip_length, identification, 16'h4000, 16'h4011, checksum,
                            engine_ip, to_ip, port, port, udp_length, 16'h0000, payload_head};

    // Body words, little-endian. The current word sits in its own
    // register and the source is popped one cycle later, so neither source
    // sees the MAC's ready. A missing word is sent as zeros.
    logic [1:0]  byte_index;
    logic [10:0] words_left;
    logic        word_valid;
    logic [31:0] word;
    logic [31:0] current;
    logic        load;
    logic        pop;

    assign word_valid = kind == CROP ? crop_word_valid : record_word_valid;
    assign word = kind == CROP ? crop_word : record_word;
    // A load point is marked when the byte before it is sent.
    logic at_load;

    assign load = out_ready && at_load;
    assign crop_word_ready = kind == CROP && pop;
    assign record_word_ready = kind == RECORDS && pop;

    // The last prefix byte and the last body word are flagged a byte
    // ahead, so no count compare reaches the state or the last flag. A body
    // is at least eight words long.
    logic prefix_end;
    logic body_end;

    assign out_valid = state == SEND_PREFIX || state == SEND_BODY;
    assign out_data = state == SEND_PREFIX ? prefix[PREFIX-1] : current[8*byte_index +: 8];
    assign out_last = (state == SEND_PREFIX && prefix_end && (kind == ARP || kind == RESPONSE))
                      || (state == SEND_BODY && byte_index == 2'd3 && body_end);

    // LOAD asks the MAC for a frame and waits for its preamble, so that
    // from the first byte on the MAC takes one every cycle. The prefix then
    // loads as LOAD ends and turns in every other cycle, without a clock
    // enable, because it is read only in SEND_PREFIX. Its load select is a
    // flop, and its constant bits reset from that flop. It turns rather
    // than shifting in zeros, so that no other bit is reset.
    logic loading;

    assign mac_start = state == LOAD;

    always_ff @(posedge clk) begin
        loading <= !rst && state == LOAD && mac_data_soon;
        prefix <= loading ? prefix_load : {prefix[PREFIX-2:0], prefix[PREFIX-1]};
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && out_valid && !out_ready)
            $error("%m: the MAC refused a byte");
`endif

    logic short_body;

    always_ff @(posedge clk) begin
        pop <= 1'b0;
        if (load) begin
            current <= word_valid ? word : 32'd0;
            pop <= word_valid;
        end
        arp_event <= 1'b0;
        response_event <= 1'b0;
        record_event <= 1'b0;
        crop_event <= 1'b0;
        no_host_event <= 1'b0;
        underrun_event <= 1'b0;

        if (rst) begin
            state <= IDLE;
            at_load <= 1'b0;
            identification <= '0;
        end else begin
            case (state)
                IDLE: begin
                    head_index <= '0;
                    want_arp <= arp_valid;
                    want_response <= !arp_valid && response_valid;
                    want_records <= !arp_valid && !response_valid && host_valid && send_valid && fetch_ready;
                    want_crop <= !arp_valid && !response_valid && !(send_valid && fetch_ready)
                                 && host_valid && crop_available;
                    state <= CHOOSE;
                end

                CHOOSE: state <= TAKE;

                // the registered picks are the take pulses of this cycle
                TAKE: begin
                    state <= IDLE;
                    is_arp <= arp_done;
                    is_response <= !arp_done && response_ready;
                    is_records <= !arp_done && !response_ready && send_taken;
                    if (arp_done) begin
                        kind <= ARP;
                        to_mac <= arp_mac;
                        to_ip <= arp_ip;
                        arp_event <= 1'b1;
                        state <= PREPARE;
                    end else if (response_ready) begin
                        kind <= RESPONSE;
                        ip_length <= 16'd40;
                        udp_length <= 16'd20;
                        response <= response_data;
                        to_mac <= host_mac;
                        to_ip <= host_ip;
                        if (host_valid) begin
                            response_event <= 1'b1;
                            state <= PREPARE;
                        end else begin
                            no_host_event <= 1'b1;
                        end
                    end else if (send_taken) begin
                        // 4 + 32 n bytes of payload, so no adder is needed
                        kind <= RECORDS;
                        ip_length <= {5'd0, record_count + 6'd1, 5'd0};
                        udp_length <= {5'd0, record_count, 5'b01100};
                        to_mac <= host_mac;
                        to_ip <= host_ip;
                        record_event <= 1'b1;
                        state <= PREPARE;
                    end else if (crop_take) begin
                        kind <= CROP;
                        ip_length <= 16'd556;
                        udp_length <= 16'd536;
                        to_mac <= host_mac;
                        to_ip <= host_ip;
                        crop_event <= 1'b1;
                        state <= CROP_HEAD;
                    end
                end

                // Record number, top row and left column ahead of the pixels,
                // every other cycle because the pop is registered. A head
                // word follows the queue until it is taken, so only the index
                // enables it.
                CROP_HEAD: begin
                    crop_head[head_index] <= crop_word;
                    if (crop_word_valid && !pop) begin
                        pop <= 1'b1;
                        head_index <= head_index + 1'b1;
                        if (head_index == 2'd2)
                            state <= PREPARE;
                    end
                end

                // header checksum over four cycles
                PREPARE: begin
                    partial[0] <= 18'h4500 + 18'h4000 + 18'h4011 + {2'd0, ip_length};
                    partial[1] <= {2'd0, identification} + {2'd0, engine_ip[31:16]} + {2'd0, engine_ip[15:0]};
                    partial[2] <= {2'd0, to_ip[31:16]} + {2'd0, to_ip[15:0]};
                    state <= ADD;
                end

                ADD: begin
                    sum <= {2'd0, partial[0]} + {2'd0, partial[1]} + {2'd0, partial[2]};
                    state <= FOLD;
                end

                FOLD: begin
                    folded <= {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
                    state <= LOAD;
                end

                LOAD: begin
                    case (kind)
                        ARP:      prefix_left <= 6'd42;
                        RESPONSE: prefix_left <= 6'd54;
                        RECORDS:  prefix_left <= 6'd46;
                        default:  prefix_left <= 6'd58;
                    endcase
                    words_left <= kind == RECORDS ? {2'd0, record_count, 3'd0} : 11'(CROP_WORDS);
                    prefix_end <= 1'b0;
                    body_end <= 1'b0;
                    byte_index <= '0;
                    at_load <= 1'b0;
                    short_body <= 1'b0;
                    if (loading) begin
                        if (kind != ARP)
                            identification <= identification + 1'b1;
                        state <= SEND_PREFIX;
                    end
                end

                SEND_PREFIX: begin
                    if (out_ready) begin
                        prefix_left <= prefix_left - 1'b1;
                        prefix_end <= prefix_left == 6'd2;
                        at_load <= prefix_left == 6'd2 && (kind == RECORDS || kind == CROP);
                        if (prefix_end && (kind == ARP || kind == RESPONSE))
                            state <= IDLE;
                        else if (prefix_end)
                            state <= SEND_BODY;
                        if (load && !word_valid)
                            short_body <= 1'b1;
                    end
                end

                // A missing word is sent as zeros, so the frame keeps its
                // length and the MAC never stalls. The frame is counted.
                SEND_BODY: begin
                    if (out_ready) begin
                        byte_index <= byte_index + 1'b1;
                        at_load <= byte_index == 2'd2 && !body_end;
                        if (byte_index == 2'd3) begin
                            words_left <= words_left - 1'b1;
                            body_end <= words_left == 11'd2;
                            if (load && !word_valid)
                                short_body <= 1'b1;
                            if (body_end) begin
                                underrun_event <= short_body;
                                state <= IDLE;
                            end
                        end
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
