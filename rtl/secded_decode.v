// -----------------------------------------------------------------------------
// secded_decode.v    SEC-DED (64,56) extended Hamming decoder
// -----------------------------------------------------------------------------

module secded_decode (
    input  wire [63:0] code,
    output wire [55:0] data,
    output wire        corrected,
    output wire        uncorrectable
);

    // Columns as in secded_encode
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

    // Syndrome and overall parity
    wire [6:0] syndrome;
    wire       odd = ^code;

    genvar j;
    generate
        for (j = 0; j < 7; j = j + 1) begin : g_syndrome
            localparam [2:0]  INDEX = j;
            localparam [55:0] MASK  = check_mask(INDEX);
            assign syndrome[j] = (^(code[55:0] & MASK)) ^ code[56 + j];
        end
    endgenerate

    // Single-bit correction
    genvar i;
    generate
        for (i = 0; i < 56; i = i + 1) begin : g_correct
            localparam [6:0] COLUMN = column(i);
            assign data[i] = code[i] ^ (odd & (syndrome == COLUMN));
        end
    endgenerate

    // Classification
    wire [2:0] weight = {2'd0, syndrome[0]} + {2'd0, syndrome[1]} + {2'd0, syndrome[2]}
                      + {2'd0, syndrome[3]} + {2'd0, syndrome[4]} + {2'd0, syndrome[5]}
                      + {2'd0, syndrome[6]};
    wire       heavy  = weight > 3'd3;

    assign corrected     = odd & ~heavy;
    assign uncorrectable = (~odd & (syndrome != 7'd0)) | (odd & heavy);

endmodule
