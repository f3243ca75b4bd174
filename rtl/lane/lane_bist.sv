// March C- on the four banks
module lane_bist (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 bist_start,
    input  logic [3:0][127:0]    bank_data,
    output logic                 bist_select,
    output logic                 bist_enable,
    output logic                 bist_write,
    output logic [7:0]           bist_address,
    output logic [127:0]         bist_data,
    output logic                 bist_done,
    output logic                 bist_fail
);

    // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
    logic       running;
    logic [2:0] element;
    logic [7:0] address;
    logic       second;

    logic       descending;
    logic       single;
    logic       read_step;
    logic       read_value;
    logic       write_value;
    logic       last_address;
    logic       last_step;

    assign descending = (element == 3'd3) || (element == 3'd4);
    assign single = (element == 3'd0) || (element == 3'd5);
    assign read_step = (element != 3'd0) && !second;
    assign read_value = (element == 3'd2) || (element == 3'd4);
    assign write_value = (element == 3'd1) || (element == 3'd3);
    assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
    assign last_step = single || second;

    assign bist_select = rst_n && running;
    assign bist_enable = rst_n && running;
    assign bist_write = running && !read_step;
    assign bist_address = address;
    assign bist_data = {128{write_value}};

    // Step through the elements, one access a cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            element <= '0;
            address <= '0;
            second  <= 1'b0;
        end else if (bist_start) begin
            running <= 1'b1;
            element <= '0;
            address <= '0;
            second  <= 1'b0;
        end else if (running) begin
            if (!last_step) begin
                second <= 1'b1;
            end else begin
                second <= 1'b0;
                if (!last_address) begin
                    address <= descending ? address - 8'd1 : address + 8'd1;
                end else if (element == 3'd5) begin
                    running <= 1'b0;
                end else begin
                    element <= element + 3'd1;
                    address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
                end
            end
        end
    end

    // Compare the read data in the cycle after the read
    logic check;
    logic expected;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check     <= 1'b0;
            expected  <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
        end else if (bist_start) begin
            check     <= 1'b0;
            expected  <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            check    <= running && read_step;
            expected <= read_value;
            if (check && (bank_data != {4{{128{expected}}}}))
                bist_fail <= 1'b1;
            if (!running && check)
                bist_done <= 1'b1;
        end
    end

endmodule
