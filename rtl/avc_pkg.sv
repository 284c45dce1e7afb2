// Shared formats and codes

package avc_pkg;

    // Field widths
    localparam int TXN_W = 18;
    localparam int KEY_W = 23;
    localparam int TAG_W = 12;
    localparam int SET_W = 8;
    localparam int SLICE_W = 3;
    localparam int ENTRY_W = 5;
    localparam int LANE_REQ_W = 45;
    localparam int LANE_RSP_W = 20;

    // Response status codes
    localparam logic [1:0] STATUS_DENY = 2'b00;
    localparam logic [1:0] STATUS_PERMIT = 2'b01;
    localparam logic [1:0] STATUS_TABLE_ERROR = 2'b10;
    localparam logic [1:0] STATUS_MALFORMED = 2'b11;

    // (72,64) check-bit masks: column j of the check matrix is the j-th odd-weight
    // 8-bit pattern in order of weight, then of value; check bit i covers MASK[i].
    localparam logic [63:0] ECC72_MASK [8] = '{
        64'hff000000001fffff,
        64'hff00000fffe0003f,
        64'hff003ff003e007c1,
        64'h0f0fc0f03c207842,
        64'h7171c711c4438884,
        64'h92b65926488c9108,
        64'ha4daaa4a91152210,
        64'h48ed348d221a4420
    };

    // Way word (27,21) check-bit masks, built the same way with 6 check bits
    localparam logic [20:0] WAY_MASK [6] = '{
        21'h1003ff,
        21'h10fc0f,
        21'h171c71,
        21'h1b6592,
        21'h1daaa4,
        21'h0ed348
    };

    // Tag bits folded into the slice number. The grouping keeps every
    // increment of the segment number on a new slice.
    function automatic logic [SLICE_W-1:0] tag_fold(input logic [TAG_W-1:0] tag);
        logic [SLICE_W-1:0] fold;
        fold[0] = tag[0] ^ tag[2] ^ tag[6] ^ tag[8];
        fold[1] = tag[1] ^ tag[4] ^ tag[7] ^ tag[10];
        fold[2] = tag[3] ^ tag[5] ^ tag[9] ^ tag[11];
        return fold;
    endfunction

    // Slice and set of a chunk key, each from part of the key
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [SET_W-1:0] hash_set(input logic [KEY_W-1:0] key);
        logic [TAG_W-1:0] tag;
        tag = key[22:11];
        return key[10:3] ^ tag[7:0] ^ {tag[11:8], tag[11:8]};
    endfunction

    function automatic logic [SLICE_W-1:0] hash_slice(input logic [KEY_W-1:0] key);
        logic [TAG_W-1:0] tag;
        tag = key[22:11];
        return key[2:0] ^ key[9:7] ^ tag_fold(tag);
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Chunk key from its slice, set and tag
    function automatic logic [KEY_W-1:0] rebuild_key(
        input logic [SLICE_W-1:0] slice,
        input logic [SET_W-1:0] set,
        input logic [TAG_W-1:0] tag
    );
        logic [7:0] middle;
        logic [2:0] low;
        middle = set ^ tag[7:0] ^ {tag[11:8], tag[11:8]};
        low = slice ^ middle[6:4] ^ tag_fold(tag);
        return {tag, middle, low};
    endfunction

    function automatic logic [7:0] ecc72_check(input logic [63:0] data);
        logic [7:0] check;
        for (int i = 0; i < 8; i++)
            check[i] = ^(data & ECC72_MASK[i]);
        return check;
    endfunction

    function automatic logic [5:0] way_check(input logic [20:0] bits);
        logic [5:0] check;
        for (int i = 0; i < 6; i++)
            check[i] = ^(bits & WAY_MASK[i]);
        return check;
    endfunction

    function automatic logic [7:0] byte_parity(input logic [63:0] data);
        logic [7:0] parity;
        for (int b = 0; b < 8; b++)
            parity[b] = ^data[8*b +: 8];
        return parity;
    endfunction

endpackage
