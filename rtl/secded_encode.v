// -----------------------------------------------------------------------------
// secded_encode.v    SEC-DED (64,56) extended Hamming encoder
// -----------------------------------------------------------------------------

module secded_encode (
    input  wire [55:0] data,
    output wire [63:0] code
);

    // Data bit i has the i-th seven-bit column of weight two, then of weight
    // three, in rising order. Check bit j has column 2^j.
    function [6:0] column;
        input integer index;
        integer count;
        integer high;
        integer middle;
        integer low;
        begin
            column = 7'd0;
            count  = 0;
            for (high = 1; high < 7; high = high + 1) begin
                for (low = 0; low < high; low = low + 1) begin
                    if (count == index) begin
                        column = (7'd1 << high) | (7'd1 << low);
                    end
                    count = count + 1;
                end
            end
            for (high = 2; high < 7; high = high + 1) begin
                for (middle = 1; middle < high; middle = middle + 1) begin
                    for (low = 0; low < middle; low = low + 1) begin
                        if (count == index) begin
                            column = (7'd1 << high) | (7'd1 << middle) | (7'd1 << low);
                        end
                        count = count + 1;
                    end
                end
            end
        end
    endfunction

    function [55:0] check_mask;
        input [2:0] check;
        integer i;
        reg [6:0] bits;
        begin
            check_mask = 56'd0;
            for (i = 0; i < 56; i = i + 1) begin
                bits = column(i);
                check_mask[i] = bits[check];
            end
        end
    endfunction

    // Check bits
    wire [6:0] check;

    genvar j;
    generate
        for (j = 0; j < 7; j = j + 1) begin : g_check
            localparam [2:0]  INDEX = j;
            localparam [55:0] MASK  = check_mask(INDEX);
            assign check[j] = ^(data & MASK);
        end
    endgenerate

    // Overall parity, which only the weight-two columns reach an odd number of times
    wire parity = ^data[20:0];

    assign code = {parity, check, data};

endmodule
