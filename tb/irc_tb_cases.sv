// ----------------------------------------------------------------------------
// irc_tb_cases.sv : test vector pool shared by the testbenches
// ----------------------------------------------------------------------------

package irc_tb_cases;

    localparam int POOL_WORDS = 32768;
    localparam int POOL_BEATS = 32768;
    localparam int MAX_SLOTS  = 64;
    localparam string CASE_DIR = "tests/cases/";

    // Pools
    logic [255:0] word_pool  [POOL_WORDS];
    logic [255:0] slice_pool [POOL_BEATS];
    logic [319:0] beat_pool  [POOL_BEATS];
    logic [127:0] ref_pool   [POOL_BEATS];

    // Slot table
    string slot_name      [MAX_SLOTS];
    int    slot_rbs       [MAX_SLOTS];
    int    slot_load      [MAX_SLOTS];
    int    slot_floor     [MAX_SLOTS];
    int    slot_sinr_floor[MAX_SLOTS];
    int    slot_words     [MAX_SLOTS];
    int    slot_beats     [MAX_SLOTS];
    int    slot_subbands  [MAX_SLOTS];
    int    word_base      [MAX_SLOTS];
    int    beat_base      [MAX_SLOTS];

    int slot_count = 0;
    int words_used = 0;
    int beats_used = 0;
    int load_errors = 0;

    // Loading
    function automatic int find_slot(string name);
        for (int id = 0; id < slot_count; id++) begin
            if (slot_name[id] == name) begin
                return id;
            end
        end
        return -1;
    endfunction

    function automatic int load_slot(string name);
        logic [31:0] info [8];
        int id;
        int words;
        int beats;
        id = find_slot(name);
        if (id >= 0) begin
            return id;
        end
        for (int index = 0; index < 8; index++) begin
            info[index] = '0;
        end
        $readmemh({CASE_DIR, name, ".info.hex"}, info);
        words = int'(info[4]);
        beats = int'(info[5]);
        if (info[0] == 0 || words != 60 * int'(info[0]) || beats != 48 * int'(info[0])) begin
            $display("BENCH FAIL case %s: missing or inconsistent info file", name);
            load_errors++;
            return -1;
        end
        if (slot_count == MAX_SLOTS || words_used + words > POOL_WORDS || beats_used + beats > POOL_BEATS) begin
            $display("BENCH FAIL case %s: vector pool full", name);
            load_errors++;
            return -1;
        end

        id = slot_count;
        slot_count++;
        slot_name[id]       = name;
        slot_rbs[id]        = int'(info[0]);
        slot_load[id]       = int'(info[1]);
        slot_floor[id]      = int'(info[2]);
        slot_sinr_floor[id] = int'(info[3]);
        slot_words[id]      = words;
        slot_beats[id]      = beats;
        slot_subbands[id]   = int'(info[6]);
        word_base[id]       = words_used;
        beat_base[id]       = beats_used;
        words_used += words;
        beats_used += beats;

        // Sentinels catch files shorter than the info says
        word_pool[word_base[id] + words - 1]  = '1;
        slice_pool[beat_base[id] + beats - 1] = '1;
        beat_pool[beat_base[id] + beats - 1]  = '1;
        ref_pool[beat_base[id] + beats - 1]   = '1;
        $readmemh({CASE_DIR, name, ".word.hex"}, word_pool, word_base[id]);
        $readmemh({CASE_DIR, name, ".slice.hex"}, slice_pool, beat_base[id]);
        $readmemh({CASE_DIR, name, ".beat.hex"}, beat_pool, beat_base[id]);
        $readmemh({CASE_DIR, name, ".ref.hex"}, ref_pool, beat_base[id]);
        if (&word_pool[word_base[id] + words - 1] || &slice_pool[beat_base[id] + beats - 1]
                || &beat_pool[beat_base[id] + beats - 1] || &ref_pool[beat_base[id] + beats - 1]) begin
            $display("BENCH FAIL case %s: vector file shorter than %0d words", name, words);
            load_errors++;
        end
        return id;
    endfunction

    // Word flags
    function automatic bit word_kind(int id, int index);
        return index >= 12 * slot_rbs[id];
    endfunction

    function automatic bit word_last(int id, int index);
        return index == slot_words[id] - 1;
    endfunction

    function automatic logic [255:0] slot_word(int id, int index);
        return word_pool[word_base[id] + index];
    endfunction

    // SINR reference check: returns 1 inside the window, and the error in
    // units of the bound through ratio
    function automatic bit sinr_in_bound(int id, int beat, int sinr, output real ratio);
        logic [127:0] record;
        int low;
        int high;
        real value;
        real bound;
        record = ref_pool[beat_base[id] + beat];
        low   = int'(record[31:0]);
        high  = int'(record[63:32]);
        value = real'(record[95:64]) / 65536.0;
        bound = real'(record[127:96]) / 65536.0;
        ratio = 0.0;
        if (bound > 0.0 && sinr > 0 && sinr < 65535) begin
            ratio = ((real'(sinr) / 64.0 - value) / bound);
            if (ratio < 0.0) begin
                ratio = -ratio;
            end
        end
        return sinr >= low && sinr <= high;
    endfunction

    function automatic bit sinr_checked(int id, int beat);
        logic [127:0] record;
        record = ref_pool[beat_base[id] + beat];
        return record[127:96] != 0;
    endfunction

endpackage
