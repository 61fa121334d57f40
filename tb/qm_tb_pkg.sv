// ============================================================================
// qm_tb_pkg.sv : testbench constants, checks and classification model
// ============================================================================

package qm_tb_pkg;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int PIPES           = 4;
    localparam int SLICES          = 32;
    localparam int QUEUES          = 256;
    localparam int WAYS            = 4;
    localparam int SETS            = 256;
    localparam int SHORT_ENTRIES   = 17;
    localparam int NODES           = 128;
    localparam int WEIGHT_UNIT     = 16384;
    localparam int CHARGE_LIMIT    = 16;
    localparam int DESC_TO_ENQ_MAX = 10;

    // Pipe registers
    localparam logic [15:0] ADDR_LOCATOR   = 16'h0000;
    localparam logic [15:0] ADDR_SLICE_MAP = 16'h0800;
    localparam logic [15:0] ADDR_SHORT     = 16'h0900;
    localparam logic [15:0] ADDR_CONFIG    = 16'h0A00;
    localparam logic [15:0] ADDR_STATUS    = 16'h0A01;

    // Top registers
    localparam logic [15:0] ADDR_COST       = 16'h0000;
    localparam logic [15:0] ADDR_BUCKET     = 16'h0080;
    localparam logic [15:0] ADDR_TOP_STATUS = 16'h00C0;

    // Locator hash masks, bit J of way W
    localparam logic [47:0] HASH_MASK [4][8] = '{
        '{48'had8a0c0041f4, 48'hae82121e4f14, 48'h8f9c725652af, 48'h3be51101a923,
          48'h3c7af13c3217, 48'hbff021b48eb1, 48'hef8a0ded4a27, 48'h43cf31cf77fc},
        '{48'ha86ba4b2edf7, 48'h858c80db2102, 48'h37a9c508610d, 48'h1b729da7a465,
          48'hd0a9262ad5b2, 48'h6f7882d4be9d, 48'hfaeb04c9b5c1, 48'he3a1a02a8773},
        '{48'h827b64639f69, 48'h2fed4612b18a, 48'hd8d9aaecc23f, 48'h2d6d129c3a55,
          48'h2fb76e0ac5b4, 48'h949eab704ec4, 48'hf542682cee90, 48'hab788632d11e},
        '{48'h871825a22c0e, 48'h3a41b1854a97, 48'hd437935d44c9, 48'h3b9cbb12f2aa,
          48'h91790018b5c0, 48'h091dfeba17f7, 48'ha8be4f478d23, 48'h2a76b7cb0cb2}
    };

    // ========================================================================
    // Error reporting
    // ========================================================================

    int          errors;
    int          error_print_limit = 50;
    longint      cycle;
    string       test_name = "";

    function automatic void fail(string text);
        errors++;
        if (errors <= error_print_limit)
            $display("CHECK FAILED at cycle %0d: %s", cycle, text);
    endfunction

    // ========================================================================
    // Formats
    // ========================================================================

    function automatic logic [7:0] locator_hash(int way, logic [47:0] key);
        logic [7:0] index;
        for (int bit_index = 0; bit_index < 8; bit_index++)
            index[bit_index] = ^(key & HASH_MASK[way][bit_index]);
        return index;
    endfunction

    // Handles carry the packet length so that every model can recover it
    function automatic logic [31:0] make_handle(int pipe, int length, int serial);
        return {pipe[1:0], length[13:0], serial[15:0]};
    endfunction

    function automatic int length_of(logic [31:0] handle);
        int length;
        length = int'(handle[29:16]);
        if (length == 0)
            length = 64 + int'(handle[5:0]);
        return length;
    endfunction

    function automatic logic [255:0] make_descriptor(logic [47:0] key, logic [79:0] host,
                                                     logic [31:0] handle, logic [2:0] tclass,
                                                     logic [2:0] inner_tclass, logic decap,
                                                     logic [88:0] reserved);
        return {reserved, decap, inner_tclass, tclass, handle, key, host};
    endfunction

    function automatic string enq_text(logic [63:0] enq);
        return $sformatf("seq %0d decap %0b short %0b miss %0b tclass %0d flex %0d slice %0d queue %0d handle %08h",
                         enq[63:59], enq[58], enq[57], enq[56], enq[55:53], enq[52:45],
                         enq[44:40], enq[39:32], enq[31:0]);
    endfunction

    function automatic logic [53:0] ring_request(int target, logic [15:0] address,
                                                 logic write, logic [31:0] data);
        return {1'b0, 1'b0, write, target[2:0], address, data};
    endfunction

    // ========================================================================
    // Pipe tables, as written over the ring
    // ========================================================================

    class qm_tb_tables;

        logic [31:0] locator_word [WAYS][SETS][2];
        logic        locator_valid [WAYS][SETS];
        logic [47:0] locator_prefix [WAYS][SETS];
        logic [7:0]  locator_flex [WAYS][SETS];
        logic [4:0]  locator_slice [WAYS][SETS];

        logic [31:0] short_word [SHORT_ENTRIES][3];
        logic        short_valid [SHORT_ENTRIES];
        logic [47:0] short_prefix [SHORT_ENTRIES];
        logic [5:0]  short_length [SHORT_ENTRIES];
        logic [7:0]  short_flex [SHORT_ENTRIES];
        logic [4:0]  short_slice [SHORT_ENTRIES];

        logic [31:0] slice_map [256];
        logic [31:0] config_word;

        function new();
            clear();
        endfunction

        function void clear();
            for (int way = 0; way < WAYS; way++) begin
                for (int set = 0; set < SETS; set++) begin
                    locator_word[way][set][0] = '0;
                    locator_word[way][set][1] = '0;
                    locator_valid[way][set]   = 1'b0;
                    locator_prefix[way][set]  = '0;
                    locator_flex[way][set]    = '0;
                    locator_slice[way][set]   = '0;
                end
            end
            for (int entry = 0; entry < SHORT_ENTRIES; entry++) begin
                for (int word = 0; word < 3; word++)
                    short_word[entry][word] = '0;
                short_valid[entry]  = 1'b0;
                short_prefix[entry] = '0;
                short_length[entry] = '0;
                short_flex[entry]   = '0;
                short_slice[entry]  = '0;
            end
            for (int index = 0; index < 256; index++)
                slice_map[index] = '0;
            config_word = '0;
        endfunction

        function qm_tb_tables copy();
            qm_tb_tables other = new();
            other.locator_word   = locator_word;
            other.locator_valid  = locator_valid;
            other.locator_prefix = locator_prefix;
            other.locator_flex   = locator_flex;
            other.locator_slice  = locator_slice;
            other.short_word     = short_word;
            other.short_valid    = short_valid;
            other.short_prefix   = short_prefix;
            other.short_length   = short_length;
            other.short_flex     = short_flex;
            other.short_slice    = short_slice;
            other.slice_map      = slice_map;
            other.config_word    = config_word;
            return other;
        endfunction

        // True when the write can change a lookup
        function bit write(logic [15:0] address, logic [31:0] data);
            int way;
            int set;
            int entry;
            if (address < 16'h0800) begin
                way = int'(address[10:9]);
                set = int'(address[8:1]);
                locator_word[way][set][address[0]] = data;
                if (address[0] == 1'b1) begin
                    locator_prefix[way][set] = {locator_word[way][set][1][15:0], locator_word[way][set][0]};
                    locator_flex[way][set]   = locator_word[way][set][1][23:16];
                    locator_slice[way][set]  = locator_word[way][set][1][28:24];
                    locator_valid[way][set]  = locator_word[way][set][1][31];
                    return 1;
                end
                return 0;
            end
            if (address < 16'h0900) begin
                slice_map[address[7:0]] = data;
                return 1;
            end
            if (address < 16'h0A00) begin
                entry = int'(address[7:2]);
                if (entry >= SHORT_ENTRIES || address[1:0] == 2'd3)
                    return 0;
                short_word[entry][address[1:0]] = data;
                if (address[1:0] == 2'd2) begin
                    short_prefix[entry] = {short_word[entry][1][15:0], short_word[entry][0]};
                    short_length[entry] = data[5:0];
                    short_flex[entry]   = data[13:6];
                    short_slice[entry]  = data[18:14];
                    short_valid[entry]  = data[31];
                    return 1;
                end
                return 0;
            end
            if (address == ADDR_CONFIG) begin
                config_word = data;
                return 1;
            end
            return 0;
        endfunction

        function logic [31:0] read(logic [15:0] address);
            int entry;
            if (address < 16'h0800)
                return locator_word[address[10:9]][address[8:1]][address[0]];
            if (address < 16'h0900)
                return slice_map[address[7:0]];
            if (address < 16'h0A00) begin
                entry = int'(address[7:2]);
                if (entry >= SHORT_ENTRIES || address[1:0] == 2'd3)
                    return '0;
                return short_word[entry][address[1:0]];
            end
            if (address == ADDR_CONFIG)
                return config_word;
            return '0;
        endfunction

        // Enqueue command bits 58:0 and the weight of the queue
        function logic [58:0] classify(logic [255:0] descriptor, output logic [7:0] weight);
            logic [47:0] key;
            logic        hit;
            logic        short_hit;
            logic [4:0]  slice;
            logic [7:0]  flex;
            logic [2:0]  tclass;
            logic [31:0] map_entry;
            int          best_length;

            key         = descriptor[127:80];
            tclass      = descriptor[162:160];
            hit         = 1'b0;
            short_hit   = 1'b0;
            slice       = config_word[4:0];
            flex        = '0;
            best_length = -1;

            // Ways
            for (int way = 0; way < WAYS; way++) begin
                int set;

                set = int'(locator_hash(way, key));
                if (!hit && locator_valid[way][set] && locator_prefix[way][set] == key) begin
                    hit   = 1'b1;
                    slice = locator_slice[way][set];
                    flex  = locator_flex[way][set];
                end
            end

            // Short table
            if (!hit) begin
                for (int entry = 0; entry < SHORT_ENTRIES; entry++) begin
                    logic [47:0] mask;
                    int          length;

                    length = int'(short_length[entry]);
                    if (length > 48)
                        length = 48;
                    mask = (length == 0) ? 48'h0 : ~(48'hFFFF_FFFF_FFFF >> length);
                    if (short_valid[entry] && ((short_prefix[entry] ^ key) & mask) == 48'h0
                        && length > best_length) begin
                        best_length = length;
                        short_hit   = 1'b1;
                        slice       = short_slice[entry];
                        flex        = short_flex[entry];
                    end
                end
            end

            // Slice map
            map_entry = slice_map[{slice, tclass}];
            weight    = map_entry[10:3];
            return {descriptor[166], short_hit, !(hit || short_hit), tclass, flex, slice,
                    slice, map_entry[2:0], descriptor[159:128]};
        endfunction

    endclass

    // ========================================================================
    // Shaper settings
    // ========================================================================

    class qm_tb_shaper;

        logic [31:0] cost [NODES];
        logic [31:0] bucket [SLICES];

        function new();
            clear();
        endfunction

        function void clear();
            for (int node = 0; node < NODES; node++)
                cost[node] = '0;
            for (int slice = 0; slice < SLICES; slice++)
                bucket[slice] = '0;
        endfunction

        function void write(logic [15:0] address, logic [31:0] data);
            if (address < 16'h0080)
                cost[address[6:0]] = data;
            else if (address < 16'h00A0)
                bucket[address[4:0]] = data;
        endfunction

        function logic [31:0] read(logic [15:0] address);
            if (address < 16'h0080)
                return cost[address[6:0]];
            if (address < 16'h00A0)
                return bucket[address[4:0]];
            return '0;
        endfunction

    endclass

endpackage
