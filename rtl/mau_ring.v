`default_nettype none

// Ring node on ring_clk. Each word is registered on the way in and on the way out, and a
// request for this node is answered in place between the two. Requests for core registers
// cross to the core on a toggle handshake, and their results land in RING_STATUS and
// RING_RESULT. After a reset on either side we mark the handshake as realigning until the
// two toggles agree again.

module mau_ring #(
    parameter ALU_SLOTS = 16
) (
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire        scan_en,

    input  wire        ring_in_valid,
    input  wire [1:0]  ring_in_kind,
    input  wire [4:0]  ring_in_hop,
    input  wire [15:0] ring_in_addr,
    input  wire [31:0] ring_in_data,
    input  wire [1:0]  ring_in_status,

    output reg         ring_out_valid,
    output reg  [1:0]  ring_out_kind,
    output reg  [4:0]  ring_out_hop,
    output reg  [15:0] ring_out_addr,
    output reg  [31:0] ring_out_data,
    output reg  [1:0]  ring_out_status,

    output reg         request_toggle,
    output reg         request_write,
    output reg  [15:0] request_address,
    output reg  [31:0] request_data,
    output wire        ring_down,
    input  wire        acknowledge_toggle,
    input  wire [1:0]  response_status,
    input  wire [31:0] response_data,
    input  wire        core_down
);

    localparam [1:0] STATUS_OK    = 2'd0;
    localparam [1:0] STATUS_BUSY  = 2'd1;
    localparam [1:0] STATUS_RESET = 2'd2;
    localparam [1:0] STATUS_ERROR = 2'd3;

    localparam [31:0] SLOT_COUNT = ALU_SLOTS;
`ifdef MAU_SIGNED_MINMAX
    localparam [7:0]  VERSION    = 8'h11;
`else
    localparam [7:0]  VERSION    = 8'h01;
`endif
    localparam [31:0] IDENT      = {16'h4A4D, VERSION, SLOT_COUNT[7:0]};

    // Input register
    reg        word_valid;
    reg [1:0]  word_kind;
    reg [4:0]  word_hop;
    reg [15:0] word_address;
    reg [31:0] word_data;
    reg [1:0]  word_status;
    wire       input_clk;

    always @(posedge ring_clk) begin
        if (ring_reset)
            word_valid <= 1'b0;
        else
            word_valid <= ring_in_valid;
    end

    mau_clock_gate u_gate_input (
        .clk       (ring_clk),
        .enable    (ring_in_valid),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    always @(posedge input_clk) begin
        word_kind    <= ring_in_kind;
        word_hop     <= ring_in_hop;
        word_address <= ring_in_addr;
        word_data    <= ring_in_data;
        word_status  <= ring_in_status;
    end

    // Crossing from the core
    wire acknowledge_sync;
    wire core_down_sync;

    mau_sync u_sync_acknowledge (
        .clk      (ring_clk),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_sync)
    );

    mau_sync u_sync_core_down (
        .clk      (ring_clk),
        .data_in  (core_down),
        .data_out (core_down_sync)
    );

    assign ring_down = ring_reset;

    // Handshake state
    reg        acknowledge_seen;
    reg        realigning;
    reg        ring_reset_delayed;
    reg [1:0]  last_status;
    reg [31:0] ring_result;

    wire request_open = request_toggle != acknowledge_seen;
    wire in_flight    = request_open | realigning;

    // A core reset cuts the request in flight, whose acknowledge is then ignored until the toggles agree
    wire cut     = core_down_sync & request_open & ~realigning;
    wire realign = realigning & ~ring_reset_delayed & ~core_down_sync & (request_toggle == acknowledge_sync);
    wire landing = (acknowledge_sync != acknowledge_seen) & ~realigning & ~cut;

    // Decode of the word
    wire is_request    = ~word_kind[1];
    wire is_write      = word_kind[0];
    wire for_node      = is_request & (word_hop == 5'd0);
    wire ring_space    = word_address[15:8] == 8'h00;
    wire ring_register = ring_space & (word_address[7:0] < 8'd3);
    wire launch        = word_valid & for_node & ~ring_space & ~core_down_sync & ~in_flight;

    wire [31:0] ring_status_value = {28'd0, last_status, core_down_sync, in_flight};

    // In-place answer
    reg [31:0] register_value;
    reg [1:0]  answer_status;
    reg [31:0] answer_data;

    always @(*) begin
        case (word_address[1:0])
            2'd0:    register_value = IDENT;
            2'd1:    register_value = ring_status_value;
            default: register_value = ring_result;
        endcase
    end

    always @(*) begin
        if (ring_space) begin
            if (is_write) begin
                answer_status = STATUS_ERROR;
                answer_data   = word_data;
            end else if (ring_register) begin
                answer_status = STATUS_OK;
                answer_data   = register_value;
            end else begin
                answer_status = STATUS_ERROR;
                answer_data   = 32'd0;
            end
        end else begin
            if (core_down_sync)
                answer_status = STATUS_RESET;
            else if (in_flight)
                answer_status = STATUS_BUSY;
            else
                answer_status = STATUS_OK;
            answer_data = is_write ? word_data : 32'd0;
        end
    end

    // Output register
    wire output_clk;

    always @(posedge ring_clk) begin
        if (ring_reset)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= word_valid;
    end

    mau_clock_gate u_gate_output (
        .clk       (ring_clk),
        .enable    (word_valid),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk) begin
        ring_out_addr <= word_address;
        if (for_node) begin
            ring_out_kind   <= {1'b1, is_write};
            ring_out_hop    <= word_hop;
            ring_out_data   <= answer_data;
            ring_out_status <= answer_status;
        end else begin
            ring_out_kind   <= word_kind;
            ring_out_hop    <= is_request ? word_hop - 5'd1 : word_hop;
            ring_out_data   <= word_data;
            ring_out_status <= word_status;
        end
    end

    // Launch toward the core
    wire request_clk;

    always @(posedge ring_clk) begin
        if (ring_reset)
            request_toggle <= 1'b0;
        else if (launch)
            request_toggle <= ~request_toggle;
    end

    mau_clock_gate u_gate_request (
        .clk       (ring_clk),
        .enable    (launch),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        request_write   <= is_write;
        request_address <= word_address;
        request_data    <= word_data;
    end

    // Result landing and realignment
    wire result_clk;

    always @(posedge ring_clk) begin
        acknowledge_seen <= acknowledge_sync;
    end

    // Realignment waits one more cycle after reset, so that the first slot reads IN_FLIGHT set
    always @(posedge ring_clk) begin
        ring_reset_delayed <= ring_reset;
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            realigning  <= 1'b1;
            last_status <= STATUS_OK;
        end else if (cut) begin
            realigning  <= 1'b1;
            last_status <= STATUS_RESET;
        end else if (realign) begin
            realigning  <= 1'b0;
        end else if (landing) begin
            last_status <= response_status;
        end
    end

    mau_clock_gate u_gate_result (
        .clk       (ring_clk),
        .enable    (landing | ring_reset),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        if (ring_reset)
            ring_result <= 32'd0;
        else
            ring_result <= response_data;
    end

endmodule

`default_nettype wire
