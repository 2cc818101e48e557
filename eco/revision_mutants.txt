# mutants of the revision register of release 2.5 (first made at release 1.4), each a replacement in a copy of the current tree's RTL
#
# A record is a line "name file catcher" followed by the original text, one "- " line for each of its
# lines, and the replacement, one "+ " line for each; eco/mutants.py reads the list. Every bit of the address
# and of the value is inverted once, the upper half of the read data is set, and the case returns zero as in
# release 1.3.

address_bit0 rtl/cwd_top_decoder.sv test-config
-   localparam logic [7:0] ADDR_REVISION = 8'h0A;
+   localparam logic [7:0] ADDR_REVISION = 8'h0B;
address_bit1 rtl/cwd_top_decoder.sv test-config
-   localparam logic [7:0] ADDR_REVISION = 8'h0A;
+   localparam logic [7:0] ADDR_REVISION = 8'h08;
address_bit2 rtl/cwd_top_decoder.sv test-config
-   localparam logic [7:0] ADDR_REVISION = 8'h0A;
+   localparam logic [7:0] ADDR_REVISION = 8'h0E;
address_bit3 rtl/cwd_top_decoder.sv test-config
-   localparam logic [7:0] ADDR_REVISION = 8'h0A;
+   localparam logic [7:0] ADDR_REVISION = 8'h02;
address_bit4 rtl/cwd_top_decoder.sv test-config
-   localparam logic [7:0] ADDR_REVISION = 8'h0A;
+   localparam logic [7:0] ADDR_REVISION = 8'h1A;
address_bit5 rtl/cwd_top_decoder.sv test-config
-   localparam logic [7:0] ADDR_REVISION = 8'h0A;
+   localparam logic [7:0] ADDR_REVISION = 8'h2A;
address_bit6 rtl/cwd_top_decoder.sv test-config
-   localparam logic [7:0] ADDR_REVISION = 8'h0A;
+   localparam logic [7:0] ADDR_REVISION = 8'h4A;
address_bit7 rtl/cwd_top_decoder.sv test-config
-   localparam logic [7:0] ADDR_REVISION = 8'h0A;
+   localparam logic [7:0] ADDR_REVISION = 8'h8A;
major_bit0 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd3, 8'd5};
major_bit1 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd0, 8'd5};
major_bit2 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd6, 8'd5};
major_bit3 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd10, 8'd5};
major_bit4 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd18, 8'd5};
major_bit5 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd34, 8'd5};
major_bit6 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd66, 8'd5};
major_bit7 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd130, 8'd5};
minor_bit0 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd2, 8'd4};
minor_bit1 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd2, 8'd7};
minor_bit2 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd2, 8'd1};
minor_bit3 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd2, 8'd13};
minor_bit4 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd2, 8'd21};
minor_bit5 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd2, 8'd37};
minor_bit6 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd2, 8'd69};
minor_bit7 rtl/cwd_top_decoder.sv test-config
-   localparam logic [15:0] REVISION = {8'd2, 8'd5};
+   localparam logic [15:0] REVISION = {8'd2, 8'd133};
upper_bit0 rtl/cwd_top_decoder.sv test-config
-       ADDR_REVISION: read_data = {16'd0, REVISION};
+       ADDR_REVISION: read_data = {16'd1, REVISION};
upper_bit15 rtl/cwd_top_decoder.sv test-config
-       ADDR_REVISION: read_data = {16'd0, REVISION};
+       ADDR_REVISION: read_data = {16'h8000, REVISION};
case_zero rtl/cwd_top_decoder.sv test-config
-       ADDR_REVISION: read_data = {16'd0, REVISION};
+       ADDR_REVISION: read_data = 32'd0;
