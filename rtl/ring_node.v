// Register ring node: frame decoding, one bit of delay and the ring side of its handshake.
module ring_node #(
    parameter NODE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_down,
    input  wire        sdi,
    input  wire        sfr,
    output reg         sdo,
    output reg         sfo,
    output reg         request,
    output wire        write,
    output wire [5:0]  address,
    output wire [31:0] wdata,
    input  wire        ack,
    input  wire        ok,
    input  wire [31:0] rdata
);

    // FRAME POSITION
    // After reset the node ignores the bits until it has sampled ring frame low, to avoid
    // decoding a frame that began inside the reset.
    localparam [5:0] COMMAND_BITS = 6'd10;
    localparam [5:0] DATA_FIRST = 6'd18;
    localparam [5:0] DATA_END = 6'd50;
    localparam [5:0] ACK_INDEX = 6'd58;
    localparam [5:0] FRAME_BITS = 6'd59;

    reg       armed;
    reg [5:0] bit_index;   // frame bit sampled at this edge

    wire frame_bit = armed & sfr;
    wire command_bit = frame_bit & (bit_index < COMMAND_BITS);
    wire data_bit = frame_bit & (bit_index >= DATA_FIRST) & (bit_index < DATA_END);
    wire ack_bit = frame_bit & (bit_index == ACK_INDEX);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            bit_index <= 6'd0;
        end else begin
            armed <= armed | ~sfr;
            if (!frame_bit) begin
                bit_index <= 6'd0;
            end else if (bit_index != FRAME_BITS) begin
                bit_index <= bit_index + 6'd1;
            end
        end
    end

    // COMMAND AND DATA
    // Neither register takes the reset, because the core reads both during a handshake.
    reg [9:0]  command;
    reg [31:0] data;

    always @(posedge clk) begin
        if (command_bit) begin
            command <= {command[8:0], sdi};
        end
    end

    assign write = command[9];
    assign address = command[5:0];
    assign wdata = data;

    // HANDSHAKE
    wire ack_sync;

    sync_2ff u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    wire addressed = (command[8:6] == NODE);
    // A read starts in the first gap and a write after its last data bit.
    wire access_bit = write ? (bit_index == DATA_END) : (bit_index == COMMAND_BITS);
    wire handshake_idle = ~request & ~ack_sync;
    wire start = frame_bit & addressed & access_bit & handshake_idle;

    reg claimed;   // this frame raised the request
    reg granted;   // the core answered in time and accepted

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else if (core_down) begin
            request <= 1'b0;
        end else begin
            request <= start | (request & ~ack_sync);
        end
    end

    // A read answered after bit 17 has missed its data field and is not acknowledged.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            claimed <= 1'b0;
            granted <= 1'b0;
        end else if (!frame_bit) begin
            claimed <= 1'b0;
            granted <= 1'b0;
        end else begin
            claimed <= claimed | start;
            granted <= granted | (ack_sync & claimed & ok & (write | (bit_index < DATA_FIRST)));
        end
    end

    always @(posedge clk) begin
        if (data_bit) begin
            data <= {data[30:0], sdi};
        end else if (ack_sync) begin
            data <= rdata;
        end
    end

    // FORWARDED BIT
    // A write is granted only after its data field has passed, which keeps it from substituting.
    wire substitute = granted & data_bit;
    wire bit_out = ack_bit ? (sdi | granted) : (substitute ? data[31] : sdi);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sdo <= 1'b0;
            sfo <= 1'b0;
        end else begin
            sdo <= frame_bit & bit_out;
            sfo <= frame_bit;
        end
    end

endmodule
