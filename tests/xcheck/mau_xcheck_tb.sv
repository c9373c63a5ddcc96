`timescale 1ns/1ps

// Four-state reset check of mau: every flip-flop and memory starts unknown, both resets
// fall before the first clock edge, and no control output may be unknown once its reset
// has acted. The plusarg +ring_first releases the ring reset before the core reset.
module mau_xcheck_tb;

localparam real CLK_PERIOD = 0.9259;
localparam real RING_PERIOD = 5.0;
localparam real WATCHDOG_NS = 3000.0;
localparam integer MAX_PRINTED = 20;

localparam [1:0] READ_REQUEST = 2'd0;
localparam [1:0] READ_RESPONSE = 2'd2;
localparam [1:0] OK = 2'd0;
localparam [15:0] IDENT = 16'h0000;
localparam [15:0] RING_STATUS = 16'h0001;
localparam [15:0] RING_RESULT = 16'h0002;
localparam [15:0] KEY_SELECT_0 = 16'h0100;
localparam [15:0] COMMAND = 16'h0130;

integer failures = 0;
reg gates_armed = 1'b0;

// clocks and resets
reg clk = 1'b0;
reg ring_clk = 1'b0;
reg rst_n = 1'b1;
reg ring_rst_n = 1'b1;

always #(CLK_PERIOD / 2.0) clk = ~clk;

initial begin
    #1.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
end

// design, inputs at known idle values
reg phv_in_valid = 1'b0;
reg [511:0] phv_in_data = 512'b0;
reg ring_in_valid = 1'b0;
reg [1:0] ring_in_kind = 2'b0;
reg [4:0] ring_in_hop = 5'b0;
reg [15:0] ring_in_addr = 16'b0;
reg [31:0] ring_in_data = 32'b0;
reg [1:0] ring_in_status = 2'b0;

wire phv_out_valid;
wire [511:0] phv_out_data;
wire ring_out_valid;
wire [1:0] ring_out_kind;
wire [4:0] ring_out_hop;
wire [15:0] ring_out_addr;
wire [31:0] ring_out_data;
wire [1:0] ring_out_status;
wire [15:0] scan_out;

mau dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .phv_in_valid(phv_in_valid),
    .phv_in_data(phv_in_data),
    .phv_out_valid(phv_out_valid),
    .phv_out_data(phv_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_kind(ring_in_kind),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_in_status(ring_in_status),
    .ring_out_valid(ring_out_valid),
    .ring_out_kind(ring_out_kind),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .ring_out_status(ring_out_status),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
);

task fail(input string message);
    failures = failures + 1;
    if (failures <= MAX_PRINTED)
        $display("XCHECK FAIL %s at %0.3f ns", message, $realtime);
endtask

// core side: phv_out_valid must be known, and low, from the second clk edge after rst_n falls
integer clk_edge = 0;
integer core_fall_edge = -1;
integer core_release_edge = -1;
integer core_checks = 0;
reg sent_valid [0:15];
reg expected_valid;
integer slot;

initial begin
    for (slot = 0; slot < 16; slot = slot + 1)
        sent_valid[slot] = 1'b0;
end

always @(posedge clk) begin
    clk_edge = clk_edge + 1;
    sent_valid[clk_edge & 15] = phv_in_valid;
end

always @(negedge clk) begin
    if (core_fall_edge > 0 && clk_edge >= core_fall_edge + 1) begin
        expected_valid = clk_edge >= 8 ? sent_valid[(clk_edge - 7) & 15] : 1'b0;
        core_checks = core_checks + 1;
        if (phv_out_valid !== expected_valid)
            fail($sformatf("phv_out_valid %b after clk edge %0d, expected %b", phv_out_valid, clk_edge,
                           expected_valid));
    end
end

// ring side: ring_out_valid known from the second ring_clk edge after ring_rst_n falls, and
// the control fields known in every valid word
integer ring_edge = 0;
integer ring_fall_edge = -1;
integer ring_release_edge = -1;
integer ring_checks = 0;
integer ring_words = 0;

always @(posedge ring_clk)
    ring_edge = ring_edge + 1;

always @(negedge ring_clk) begin
    if (ring_fall_edge > 0 && ring_edge >= ring_fall_edge + 1) begin
        ring_checks = ring_checks + 1;
        if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
            fail($sformatf("ring_out_valid %b after ring_clk edge %0d", ring_out_valid, ring_edge));
        else if (ring_out_valid === 1'b1) begin
            ring_words = ring_words + 1;
            if (^{ring_out_kind, ring_out_hop, ring_out_addr, ring_out_status} === 1'bx)
                fail($sformatf("ring word with kind %b hop %b addr %h status %b after ring_clk edge %0d",
                               ring_out_kind, ring_out_hop, ring_out_addr, ring_out_status, ring_edge));
        end
        if (ring_release_edge < 0 && ring_out_valid === 1'b1)
            fail($sformatf("ring_out_valid high during the ring reset, after ring_clk edge %0d", ring_edge));
    end
end

// Ring read at hop 0: the word is driven after a falling edge, sampled at the next rising
// edge and answered after the one after that.
task ring_read;
    input [15:0] address;
    output [31:0] data;
    output [1:0] status;
    begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_kind = READ_REQUEST;
        ring_in_addr = address;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_kind = 2'b0;
        ring_in_addr = 16'b0;
        @(negedge ring_clk);
        data = ring_out_data;
        status = ring_out_status;
        if (ring_out_valid !== 1'b1 || ring_out_kind !== READ_RESPONSE || ring_out_hop !== 5'd0
            || ring_out_addr !== address)
            fail($sformatf("read of %h answered valid %b kind %b hop %b addr %h", address, ring_out_valid,
                           ring_out_kind, ring_out_hop, ring_out_addr));
        if (^{ring_out_data, ring_out_status} === 1'bx)
            fail($sformatf("read of %h answered data %h status %b", address, ring_out_data, ring_out_status));
    end
endtask

// RING_STATUS read until IN_FLIGHT and CORE_IN_RESET are clear
task wait_idle;
    output [31:0] value;
    integer polls;
    reg [1:0] status;
    begin
        polls = 0;
        value = 32'hFFFF_FFFF;
        while (value[1:0] !== 2'b00 && polls < 60) begin
            ring_read(RING_STATUS, value, status);
            polls = polls + 1;
        end
        if (value[1:0] !== 2'b00)
            fail($sformatf("RING_STATUS %h after %0d reads, IN_FLIGHT or CORE_IN_RESET never cleared", value,
                           polls));
    end
endtask

// core register read through a core request
task core_read;
    input [15:0] address;
    input [31:0] expected;
    reg [31:0] value;
    reg [1:0] status;
    begin
        ring_read(address, value, status);
        if (status !== OK)
            fail($sformatf("core read of %h not launched, status %b", address, status));
        wait_idle(value);
        if (value[3:2] !== OK)
            fail($sformatf("core read of %h ended with LAST_STATUS %b", address, value[3:2]));
        ring_read(RING_RESULT, value, status);
        if (value !== expected)
            fail($sformatf("core read of %h returned %h, expected %h", address, value, expected));
    end
endtask

initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the check did not finish");
    $display("XCHECK FAIL: %0d checks failed", failures);
    $finish;
end

// run
reg ring_first;
reg [31:0] value;
reg [1:0] status;
integer vectors_sent;
integer cycle;

initial begin
    ring_first = $test$plusargs("ring_first");

    // both resets fall before the first edge of either clock
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall_edge = clk_edge + 1;
    ring_fall_edge = ring_edge + 1;

    // release in the chosen order, each after a falling edge of its own clock
    if (ring_first) begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_release_edge = ring_edge + 1;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        core_release_edge = clk_edge + 1;
    end else begin
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        core_release_edge = clk_edge + 1;
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_release_edge = ring_edge + 1;
    end

    // both domains accept transfers from edge E + 3; clock gate enables are checked from then on
    wait (clk_edge >= core_release_edge + 3 && ring_edge >= ring_release_edge + 3);
    @(negedge clk);
    gates_armed = 1'b1;

    // ring registers, then a core register through the crossing
    ring_read(IDENT, value, status);
    // the low byte is the build's slot count, 12 to 16
    if (value[31:8] !== 24'h4A4D01 || value[7:0] < 8'd12 || value[7:0] > 8'd16 || status !== OK)
        fail($sformatf("IDENT read %h status %b, expected 4a4d01 and a slot count of 12 to 16, OK", value, status));
    ring_read(RING_STATUS, value, status);
    wait_idle(value);
    ring_read(RING_RESULT, value, status);
    if (value !== 32'h0)
        fail($sformatf("RING_RESULT %h after reset, expected 0", value));
    core_read(COMMAND, 32'h0);
    core_read(KEY_SELECT_0, 32'h0);
    gates_armed = 1'b0;

    // Vectors with gaps. The memories hold no table yet, so the data may be unknown, but
    // phv_out_valid must follow phv_in_valid.
    vectors_sent = 0;
    for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
        @(negedge clk);
        phv_in_valid = (cycle % 5) != 3;
        phv_in_data = {16{$random}};
        if (phv_in_valid)
            vectors_sent = vectors_sent + 1;
    end
    @(negedge clk);
    phv_in_valid = 1'b0;
    repeat (12) @(negedge clk);

    $display("xcheck: %0s reset released first; phv_out_valid checked after %0d clk edges, ring_out_valid after %0d ring_clk edges with %0d valid words",
             ring_first ? "ring" : "core", core_checks, ring_checks, ring_words);
    $display("xcheck: IDENT, RING_STATUS, RING_RESULT, COMMAND and KEY_SELECT_0 read, %0d vectors sent, clock gate enables checked until the first vector",
             vectors_sent);
    if (failures == 0)
        $display("XCHECK PASS");
    else
        $display("XCHECK FAIL: %0d checks failed", failures);
    $finish;
end

endmodule
