# ------------------------------------------------------------------
# bench.patch : release 1.1 testbench, bloom marks and zero intensity
# ------------------------------------------------------------------

--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=resets +seed=1",
       "+test=resets +seed=2",
       "+test=handshakes +seed=1",
-      "+test=handshakes +seed=2"
+      "+test=handshakes +seed=2",
+      "+test=bloom"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/bsu_tb.sv
+++ b/tb/bsu_tb.sv
@@ -606,6 +606,7 @@
     bit [79:0]   special [int];
     longint      sent [int];
     bit [79:0]   sent_value [int];
+    int          output_key [longint];
 
     function automatic bit [79:0] fill_pixel();
         case (fill)
@@ -648,6 +649,7 @@
             pixel(gap, r == 0, p[39:0], p[79:40]);
             sent[k] = last_planned;
             sent_value[k] = p;
+            output_key[last_planned + PIXEL_LATENCY] = k;
             if (early_percent > 0 && $urandom_range(99) < early_percent) begin
                 bit [79:0] q = fill_pixel();
                 pixel($urandom_range(1, PIXEL_SPACING - 1), $urandom_range(9) == 0, q[39:0], q[79:40]);
@@ -1001,7 +1003,7 @@
         expect_passed("order 10, 10, 15", 2, 13, 1);
         expect_corrected("order 19, 1, 15", 2, 43, 0, 12'd965, 1'b0);
         expect_passed("order 19, 1, 15", 2, 43, 1);
-        expect_corrected("zero contribution", 2, 62, 0, 12'd98, 1'b1);
+        expect_corrected("zero contribution", 2, 62, 0, 12'd0, 1'b1);
         expect_passed("zero contribution", 2, 62, 1);
         for (int j = 0; j < 7; j++)
             for (int t = 0; t < 15; t++) begin
@@ -1166,11 +1168,11 @@
                     continue;
                 case (kind)
                     0:       expect_corrected("at the threshold", c, r, 0, 12'd200, 1'b0);
-                    1:       expect_corrected("below the threshold", c, r, 0, 12'd199, 1'b1);
+                    1:       expect_corrected("below the threshold", c, r, 0, 12'd0, 1'b1);
                     2, 4:    expect_corrected("at the gate", c, r, 0, 12'd500, 1'b0);
                     default: expect_passed("beyond the gate", c, r, 0);
                 endcase
-                expect_corrected("below the threshold", c, r, 1, 12'd199, 1'b1);
+                expect_corrected("below the threshold", c, r, 1, 12'd0, 1'b1);
             end
 
         // the estimate saturates at 65535 and the prediction at 262143, and
@@ -1244,6 +1246,315 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Test: bloom marks
+    // ------------------------------------------------------------------
+
+    localparam int BLOOM_BIN     = 8;
+    localparam int BLOOM_RANGE   = 33000;
+    localparam int BLOOM_COLUMNS = 42;
+
+    settings_t bloom_settings [BLOOM_COLUMNS];
+    int        bloom_rows [BLOOM_COLUMNS];
+    bit        bloom_saturated [int];
+    bit [39:0] bloom_output [int];
+    bit        bloom_marked [int];
+    string     bloom_case [int];
+
+    // Taps rise with row and column, so that the pixels of a footprint get
+    // different predictions. Column 1 has a zero tap, column 5 a tap whose
+    // contribution is zero, and columns 2 and 4 a tap each whose
+    // contribution is over 4095.
+    function automatic bit [255:0] bloom_word(int j);
+        bit [255:0] word = '0;
+        for (int t = 0; t < 15; t++)
+            word[16 * t +: 16] = 16'(200 + 29 * t + 97 * j);
+        case (j)
+            1:       word[16 * 11 +: 16] = 16'd0;
+            2:       word[16 * 2 +: 16] = 16'd4200;
+            4:       word[16 * 12 +: 16] = 16'd8492;
+            5:       word[16 * 4 +: 16] = 16'd1;
+            default: ;
+        endcase
+        return word;
+    endfunction
+
+    // A saturated return in bin 8, which is a seed in an enabled column.
+    // Its output is the input with F2 cleared.
+    task automatic bloom_seed(int c, int r, int x, bit [11:0] intensity);
+        settings_t s = bloom_settings[c];
+        bit [15:0] range = 16'(BLOOM_RANGE - 30 + $urandom_range(50));
+        bit [7:0]  width = 8'($urandom);
+        bit [39:0] value;
+        int        k = 2 * bsu_stimulus::key(c, r) + x;
+        if (r >= bloom_rows[c])
+            return;
+        value = bsu_stimulus::make_return(range, intensity, width, {2'($urandom), 2'b11});
+        set_return(c, r, x, value);
+        bloom_saturated[k] = 1'b1;
+        bloom_output[k] = bsu_stimulus::passed(value);
+        bloom_marked[k] = 1'b0;
+        bloom_case[k] = s.enable ? "saturated return" : "saturated return, block disabled";
+        if (s.enable)
+            bsu_stimulus::seeds.push_back('{c, r, range, bsu_math::estimate(intensity, width, s),
+                                            s.table_select});
+    endtask
+
+    // An unsaturated return of pixel (c, r) and its expected output. The
+    // case follows from the position, so that every case meets both
+    // returns and many predictions. A case that the prediction and the
+    // threshold leave no room for falls back to a zero residue.
+    task automatic bloom_victim(int c, int r, int x);
+        settings_t s = bloom_settings[c];
+        bit [31:0] entry = bsu_stimulus::predicted_entry(c, r, s);
+        int        v = int'(entry[17:0]);
+        int        center = int'(entry[31:22]) * 64 + 32;
+        int        threshold = int'(s.threshold);
+        int        gate = int'(s.gate);
+        int        near = (gate < 300) ? gate : 300;
+        int        range = center - near + int'($urandom_range(2 * near));
+        int        intensity = v;
+        int        kind = (3 * c + r + 5 * x) % 10;
+        int        k = 2 * bsu_stimulus::key(c, r) + x;
+        bit        valid = 1'b1;
+        bit        in_gate = 1'b1;
+        bit        marked = 1'b0;
+        bit [39:0] value;
+        string     name;
+
+        if (v == 0) begin
+            name = "zero prediction";
+            intensity = (threshold > 0) ? int'($urandom_range(threshold - 1)) : int'($urandom_range(4095));
+        end else if (v > 4095) begin
+            // the low 12 bits of the prediction alone leave a residue of threshold + 1
+            name = "prediction over 4095";
+            intensity = (v + threshold + 1) % 4096;
+        end else begin
+            case (kind)
+                0: begin
+                    name = "one under the threshold";
+                    intensity = v + threshold - 1;
+                end
+                1: begin
+                    name = "at the threshold";
+                    intensity = v + threshold;
+                end
+                2: begin
+                    name = "above the threshold";
+                    intensity = v + threshold + 1 + int'($urandom_range(300));
+                end
+                3: begin
+                    name = "residue of one";
+                    intensity = v + 1;
+                end
+                4: begin
+                    name = "residue of zero";
+                    intensity = v;
+                end
+                5: begin
+                    name = "negative residue";
+                    intensity = int'($urandom_range(v - 1));
+                end
+                6: begin
+                    name = "outside the gate";
+                    intensity = v + 1;
+                    in_gate = 1'b0;
+                    range = (r % 2 == 0) ? center + gate + 1 : center - gate - 1;
+                    if (range < 0 || range > 65535)
+                        range = (r % 2 == 0) ? center - gate - 1 : center + gate + 1;
+                    if (range < 0 || range > 65535) begin
+                        name = "F0 clear";
+                        valid = 1'b0;
+                        in_gate = 1'b1;
+                        range = center;
+                    end
+                end
+                7: begin
+                    name = "at the gate";
+                    intensity = v + threshold - ((r / 2) % 2);
+                    range = (r % 2 == 0) ? center + gate : center - gate;
+                end
+                8: begin
+                    name = "F0 clear";
+                    intensity = v + 1;
+                    valid = 1'b0;
+                end
+                default: begin
+                    name = "full intensity";
+                    intensity = 4095;
+                end
+            endcase
+            if (intensity > 4095) begin
+                name = {name, ", no room, residue of zero"};
+                intensity = v;
+            end
+        end
+        if (range < 0)
+            range = 0;
+        if (range > 65535)
+            range = 65535;
+
+        value = bsu_stimulus::make_return(16'(range), 12'(intensity), 8'($urandom),
+                                          {2'($urandom), valid ? 2'b01 : {1'($urandom), 1'b0}});
+        set_return(c, r, x, value);
+        if (!s.enable)
+            name = {name, ", block disabled"};
+        if (s.enable && valid && in_gate && v > 0) begin
+            marked = (intensity - v) < threshold;
+            bloom_output[k] = bsu_stimulus::corrected(value, marked ? 12'd0 : 12'(intensity - v), marked);
+        end else begin
+            bloom_output[k] = bsu_stimulus::passed(value);
+        end
+        bloom_marked[k] = marked;
+        bloom_case[k] = name;
+    endtask
+
+    // Seeds every 7 columns at rows 8 and 24, so that every pixel but
+    // those of rows 0 and 16 has a prediction, and weak saturated
+    // returns that add to it.
+    task automatic plan_bloom();
+        bsu_stimulus::seeds.delete();
+        special.delete();
+        bloom_saturated.delete();
+        for (int c = 0; c < BLOOM_COLUMNS; c++) begin
+            if (c % 7 == 3) begin
+                bloom_seed(c, 8, (c / 7) % 2, 12'hfff);
+                bloom_seed(c, 24, 1 - (c / 7) % 2, 12'hfff);
+            end
+            if (c % 7 == 6)
+                bloom_seed(c, 8, 0, 12'(20 + $urandom_range(130)));
+            if (c % 7 == 1)
+                bloom_seed(c, 24, 1, 12'(20 + $urandom_range(130)));
+        end
+        for (int c = 0; c < BLOOM_COLUMNS; c++)
+            for (int r = 0; r < bloom_rows[c]; r++)
+                for (int x = 0; x < 2; x++)
+                    if (!bloom_saturated.exists(2 * bsu_stimulus::key(c, r) + x))
+                        bloom_victim(c, r, x);
+    endtask
+
+    bit bloom_live    = 1'b0;
+    int bloom_checked = 0;
+
+    // The output of each edge is checked against its own case as it
+    // leaves, so that a fault is reported before the model's comparison.
+    task automatic check_bloom_output(longint e);
+        bit [39:0] got [2];
+        int        k;
+        int        c;
+        int        r;
+        if (!output_key.exists(e)) begin
+            if (pix_out_valid)
+                bsu_log::fail($sformatf("pix_out_valid at edge %0d, which retires no pixel", e));
+            return;
+        end
+        k = output_key[e];
+        c = k / 1024 - 4;
+        r = k % 1024;
+        if (c < 0) begin
+            if (pix_out_valid)
+                bsu_log::fail($sformatf("pix_out_valid at edge %0d for column %0d, never started", e, c));
+            return;
+        end
+        if (!pix_out_valid || pix_out_col_start != (r == 0)) begin
+            bsu_log::fail($sformatf("column %0d row %0d: pix_out_valid %0b col_start %0b at edge %0d",
+                                    c, r, pix_out_valid, pix_out_col_start, e));
+            return;
+        end
+        got[0] = pix_out_ret0;
+        got[1] = pix_out_ret1;
+        for (int x = 0; x < 2; x++) begin
+            int        n = 2 * bsu_stimulus::key(c, r) + x;
+            bit [39:0] expected = (r < bloom_rows[c]) ? bloom_output[n] : 40'd0;
+            string     name = (r < bloom_rows[c]) ? bloom_case[n] : "row never accepted";
+            if (got[x] != expected)
+                bsu_log::fail($sformatf("%s: column %0d row %0d return %0d is %010h, expected %010h",
+                                        name, c, r, x, got[x], expected));
+            bloom_checked++;
+        end
+    endtask
+
+    always @(negedge clk)
+        if (bloom_live)
+            check_bloom_output(cycle);
+
+    // marked returns of the output columns up to last_column
+    function automatic int bloom_marks(int last_column);
+        int total = 0;
+        for (int c = 0; c <= last_column && c + 4 < BLOOM_COLUMNS; c++)
+            for (int r = 0; r < bloom_rows[c + 4] && r < bloom_rows[c]; r++)
+                for (int x = 0; x < 2; x++)
+                    total += int'(bloom_marked[2 * bsu_stimulus::key(c, r) + x]);
+        return total;
+    endfunction
+
+    // CNT_BLOOM once every output so far has left
+    task automatic expect_bloom_count(int last_column);
+        bit [15:0] value;
+        int        expected = bloom_marks(last_column);
+        drain();
+        ring_write(REG_COMMAND, CMD_SNAPSHOT);
+        wait_status(ST_SNAPSHOT_IDLE, 1'b1);
+        ring_read(REG_CNT_BLOOM, value);
+        if (int'(value) != expected)
+            bsu_log::fail($sformatf("CNT_BLOOM reads %0d after output column %0d, expected %0d",
+                                    value, last_column, expected));
+    endtask
+
+    task automatic test_bloom();
+        settings_t s = bsu_stimulus::enabled_settings();
+        settings_t phase [4];
+        int        gates [4] = '{100, 100, 0, 65535};
+        int        thresholds [4] = '{200, 0, 2049, 4095};
+        int        starts [4] = '{0, 14, 22, 30};
+        int        expected_checks = 0;
+
+        // one phase of columns for each threshold, estimate equals intensity
+        s.knee = 8'hff;
+        for (int n = 0; n < 4; n++) begin
+            phase[n] = s;
+            phase[n].gate = 16'(gates[n]);
+            phase[n].threshold = 12'(thresholds[n]);
+            for (int c = starts[n]; c < BLOOM_COLUMNS; c++) begin
+                bloom_settings[c] = phase[n];
+                bloom_rows[c] = 32;
+            end
+        end
+
+        // a disabled column between enabled ones, and a short column
+        bloom_settings[8].enable = 1'b0;
+        bloom_rows[11] = 16;
+
+        // no bins from a file, the kernel words are built here
+        start_block("kernel_cases.hex", 1'b0, 0, -1, phase[0]);
+        for (int j = 0; j < 7; j++)
+            table_file[{1'b0, 4'(BLOOM_BIN), 3'(j)}] = bloom_word(j);
+        load_bins(1'b0, BLOOM_BIN, BLOOM_BIN);
+        plan_bloom();
+        bloom_live = 1'b1;
+
+        for (int c = 0; c < BLOOM_COLUMNS; c++) begin
+            if (c > 0 && bloom_settings[c].threshold != bloom_settings[c - 1].threshold)
+                expect_bloom_count(c - 5);
+            if (c > 0 && bloom_settings[c] != bloom_settings[c - 1])
+                commit(bloom_settings[c]);
+            if (c == 0 || bloom_settings[c].threshold != bloom_settings[c - 1].threshold)
+                step($sformatf("bloom marks at threshold %0d, gate %0d", bloom_settings[c].threshold,
+                               bloom_settings[c].gate));
+            column(bloom_rows[c]);
+        end
+        expect_bloom_count(BLOOM_COLUMNS - 5);
+        for (int c = 4; c < BLOOM_COLUMNS; c++)
+            expected_checks += 2 * bloom_rows[c];
+        if (bloom_checked != expected_checks)
+            bsu_log::fail($sformatf("%0d output returns checked against their case, expected %0d",
+                                    bloom_checked, expected_checks));
+        $display("run %s: %0d output returns checked against their case, %0d marked", test_name,
+                 bloom_checked, bloom_marks(BLOOM_COLUMNS - 5));
+        check_counters();
+        finish_run();
+    endtask
+
+    // ------------------------------------------------------------------
     // Test: column lengths and input errors
     // ------------------------------------------------------------------
 
@@ -1768,6 +2079,7 @@
             "columns":    limit = 300_000.0;
             "resets":     limit = 300_000.0;
             "handshakes": limit = 400_000.0;
+            "bloom":      limit = 200_000.0;
             default:      limit = 1_000.0;
         endcase
         fork
@@ -1786,6 +2098,7 @@
             "columns":    test_columns();
             "resets":     test_resets();
             "handshakes": test_handshakes();
+            "bloom":      test_bloom();
             default:      bsu_log::fail({"unknown test ", test_name});
         endcase
         finish_run();
