// ARP, IPv4 and UDP receive

module packet_rx #(
    parameter logic [15:0] REGISTER_PORT = 16'd7000,
    parameter logic [15:0] DATA_PORT = 16'd7001
) (
    input  logic         clk,
    input  logic         rst,

    // engine addresses
    input  logic         config_valid,
    input  logic [47:0]  engine_mac,
    input  logic [31:0]  engine_ip,

    // frames from the MAC
    input  logic         byte_valid,
    input  logic [7:0]   byte_data,
    input  logic         frame_end,
    input  logic         frame_good,
    input  logic         frame_bad_fcs,
    input  logic         frame_error,
    input  logic [15:0]  frame_length,

    // register requests: sequence, op, address, write data
    output logic         request_valid,
    input  logic         request_ready,
    output logic [87:0]  request_data,

    // events for the transmit side: kind, MAC, IP, number
    output logic         event_valid,
    input  logic         event_ready,
    output logic [113:0] event_data,

    // one pulse per counted frame
    output logic         good_event,
    output logic         bad_fcs_event,
    output logic         error_event,
    output logic         ignored_event,
    output logic         overflow_event
);

    localparam logic [1:0] EVENT_ARP = 2'd0;
    localparam logic [1:0] EVENT_HOST = 2'd1;
    localparam logic [1:0] EVENT_ACK = 2'd2;
    localparam logic [1:0] EVENT_RESEND = 2'd3;
    localparam int CAPTURE = 54;

    // capture the first 54 bytes, frame byte i in head[LAST - i]
    localparam int LAST = CAPTURE - 1;

    logic [LAST:0][7:0] head;
    logic [5:0]         index;
    logic               open;
    logic               high_turn;
    logic               low_turn;
    logic [16:0]        sum;
    logic [7:0]         high_byte;

    // The decisions for the next byte are registered with the index: the
    // ones' complement sum of the IPv4 header takes bytes 14 to 33 in pairs.
    // A byte enters the head a cycle after it arrives, so that the clock
    // enable of its 432 flops comes straight from one flop.
    logic       capture;
    logic [7:0] capture_byte;

    always_ff @(posedge clk) begin
        capture <= !rst && !frame_end && byte_valid && open;
        capture_byte <= byte_data;
        if (capture)
            head <= {head[LAST-1:0], capture_byte};
    end

    always_ff @(posedge clk) begin
        if (rst || frame_end) begin
            index <= '0;
            open <= 1'b1;
            high_turn <= 1'b0;
            low_turn <= 1'b0;
            sum <= '0;
        end else if (byte_valid && open) begin
            index <= index + 1'b1;
            open <= index != 6'(LAST);
            high_turn <= index >= 6'd13 && index <= 6'd32 && index[0];
            low_turn <= index >= 6'd13 && index <= 6'd32 && !index[0];
            if (high_turn)
                high_byte <= byte_data;
            if (low_turn)
                sum <= {1'b0, sum[15:0]} + {16'd0, sum[16]} + {1'b0, high_byte, byte_data};
        end
    end

    // Check the captured header in two registered steps every cycle. It is
    // complete and stable a cycle after byte 54, long before a good frame
    // of at least 64 bytes ends.
    logic [15:0] ip_length;
    logic [15:0] udp_length;
    logic [2:0]  mac_match;
    logic [2:0]  broadcast_match;
    logic [1:0]  arp_fixed;
    logic [1:0]  arp_target;
    logic        arp_type;
    logic        ip_fixed;
    logic [1:0]  ip_target;
    logic        lengths_ok;
    logic [15:0] udp_room;
    logic [15:0] udp_length_q;
    logic        lengths_low;
    logic        register_port_q;
    logic        data_port_q;
    logic        ack_type_q;

    assign ip_length = head[LAST-16 -: 2];
    assign udp_length = head[LAST-38 -: 2];

    always_ff @(posedge clk) begin
        mac_match[0] <= head[LAST -: 2] == engine_mac[47:32];
        mac_match[1] <= head[LAST-2 -: 2] == engine_mac[31:16];
        mac_match[2] <= head[LAST-4 -: 2] == engine_mac[15:0];
        broadcast_match[0] <= head[LAST -: 2] == 16'hFFFF;
        broadcast_match[1] <= head[LAST-2 -: 2] == 16'hFFFF;
        broadcast_match[2] <= head[LAST-4 -: 2] == 16'hFFFF;
        arp_type <= head[LAST-12 -: 2] == 16'h0806;
        arp_fixed[0] <= head[LAST-14 -: 4] == 32'h0001_0800;
        arp_fixed[1] <= head[LAST-18 -: 4] == 32'h0604_0001;
        arp_target[0] <= head[LAST-38 -: 2] == engine_ip[31:16];
        arp_target[1] <= head[LAST-40 -: 2] == engine_ip[15:0];

        // IPv4 without options or fragments, UDP to our address
        ip_fixed <= head[LAST-12 -: 2] == 16'h0800 && head[LAST-14] == 8'h45
                    && head[LAST-20][5:0] == 6'd0 && head[LAST-21] == 8'h00
                    && head[LAST-23] == 8'd17;
        ip_target[0] <= head[LAST-30 -: 2] == engine_ip[31:16];
        ip_target[1] <= head[LAST-32 -: 2] == engine_ip[15:0];
        udp_room <= ip_length - 16'd20;
        udp_length_q <= udp_length;
        lengths_low <= ip_length >= 16'd28 && udp_length >= 16'd8;
        lengths_ok <= lengths_low && udp_length_q <= udp_room;
        register_port_q <= head[LAST-36 -: 2] == REGISTER_PORT && udp_length >= 16'd20;
        data_port_q <= head[LAST-36 -: 2] == DATA_PORT && udp_length >= 16'd16;
        ack_type_q <= head[LAST-42] == 8'h81 || head[LAST-42] == 8'h82;
    end

    logic to_us;
    logic arp_header;
    logic udp_header;
    logic register_port;
    logic data_port;
    logic ack_type;

    always_ff @(posedge clk) begin
        to_us <= &mac_match;
        arp_header <= (&mac_match || &broadcast_match) && arp_type && &arp_fixed && &arp_target;
        udp_header <= ip_fixed && &ip_target && lengths_ok;
        register_port <= register_port_q;
        data_port <= data_port_q;
        ack_type <= ack_type_q;
    end

    // hold the verdict of the frame that ended for one cycle of checks
    logic        check;
    logic        header_sum_ok;
    logic        length_ok;
    logic [15:0] header_sum;

    assign header_sum = sum[15:0] + {15'd0, sum[16]};

    // The frame's length is known only in the cycle of its end, so the IP
    // length plus the Ethernet header and FCS is formed ahead from the head.
    logic [16:0] ip_need;

    // The MAC holds the frame's length for the clock before frame_end and the
    // clock of it, so the check is split over those two clocks: the halves
    // are compared on the first and joined on the second.
    logic need_high_less, need_high_equal, need_low_within;

    always_ff @(posedge clk) begin
        check <= !rst && frame_end && frame_good && config_valid && !open;
        header_sum_ok <= header_sum == 16'hFFFF;
        ip_need <= {1'b0, ip_length} + 17'd18;
        need_high_less <= ip_need[16:8] < {1'b0, frame_length[15:8]};
        need_high_equal <= ip_need[16:8] == {1'b0, frame_length[15:8]};
        need_low_within <= ip_need[7:0] <= frame_length[7:0];
        length_ok <= need_high_less || (need_high_equal && need_low_within);
    end

`ifndef SYNTHESIS
    // The split check must give the verdict of the whole compare
    logic length_ok_whole;

    always_ff @(posedge clk) begin
        length_ok_whole <= ip_need <= {1'b0, frame_length};
        if (check)
            assert (length_ok == length_ok_whole)
                else $error("packet_rx: split length check %0d, whole compare %0d", length_ok, length_ok_whole);
    end
`endif

    logic is_arp;
    logic is_udp;
    logic is_request;
    logic is_ack;

    assign is_arp = arp_header;
    assign is_udp = to_us && udp_header && header_sum_ok && length_ok;
    assign is_request = is_udp && register_port;
    assign is_ack = is_udp && data_port && ack_type;

    // sender addresses, payload fields little-endian
    logic [47:0] source_mac;
    logic [31:0] source_ip;
    logic [47:0] arp_mac;
    logic [31:0] arp_ip;
    logic [31:0] number;

    assign source_mac = head[LAST-6 -: 6];
    assign source_ip = head[LAST-26 -: 4];
    assign arp_mac = head[LAST-22 -: 6];
    assign arp_ip = head[LAST-28 -: 4];
    assign number = {head[LAST-49], head[LAST-48], head[LAST-47], head[LAST-46]};

    // Hold the verdict, build the event from it, then push. Both pushes are
    // registered, because each queue's write enable drives every one of its
    // LUT RAMs.
    logic         decided;
    logic         arp_q;
    logic         request_q;
    logic         ack_q;
    logic [113:0] event_q;
    logic         overflow;
    logic         event_push;
    logic         request_push;

    always_ff @(posedge clk) begin
        decided <= check;
        if (check) begin
            arp_q <= is_arp;
            request_q <= is_request;
            ack_q <= is_ack;
        end
        request_data <= {head[LAST-43], head[LAST-42], head[LAST-44], number,
                         head[LAST-53], head[LAST-52], head[LAST-51], head[LAST-50]};
        if (arp_q)
            event_q <= {EVENT_ARP, arp_mac, arp_ip, 32'd0};
        else if (request_q)
            event_q <= {EVENT_HOST, source_mac, source_ip, 32'd0};
        else
            event_q <= {head[LAST-42] == 8'h82 ? EVENT_RESEND : EVENT_ACK, source_mac, source_ip, number};
    end

    // The room of both queues is taken two cycles before the push. Only
    // this side pushes, at most once a frame, so the room can only grow
    // meanwhile. The host address of a request travels on its own, so a
    // request needs room in both.
    logic event_room;
    logic request_room;
    logic request_fits;

    always_ff @(posedge clk) begin
        event_room <= event_ready;
        request_room <= request_ready;
    end

    assign request_fits = request_q && event_room && request_room;
    assign overflow = decided && (arp_q || ack_q || request_q)
                      && !(event_room && (request_room || !request_q));

    always_ff @(posedge clk) begin
        request_push <= !rst && decided && request_fits;
        event_push <= !rst && decided && ((arp_q || ack_q) && event_room || request_fits);
    end

    assign event_data = event_q;
    assign request_valid = request_push;
    assign event_valid = event_push;

    // count frames
    always_ff @(posedge clk) begin
        good_event <= !rst && frame_end && frame_good;
        bad_fcs_event <= !rst && frame_end && frame_bad_fcs;
        error_event <= !rst && frame_end && frame_error;
        ignored_event <= decided && !arp_q && !request_q && !ack_q;
        overflow_event <= overflow;
    end

endmodule
