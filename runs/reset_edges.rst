Port edges at reset
===================

The interface note and the integration notes (sections Reset) count the
edges at which ``in_ready`` and ``out_valid`` fall when ``rst_n`` goes low
and at which ``in_ready`` rises after it goes high. Beside reading
``csu_reset_ctrl`` (two-flop synchronizer, registered fan-out,
``engines_released`` and ``engines_running``, ``port_enable`` into the port
registers), the statements were checked once by a short bench of the top's
RTL (``designs/balaton_csu.json`` files and the models in ``tb/models``) in
the simulator (``tools/README.rst``), with the RTL of cb3a096 (unchanged
since). The bench was a scratch file and is not committed; it is given here
whole.

.. code-block:: systemverilog

   `timescale 1ns/1ps
   module probe;
     logic clk = 0, rst_n = 0, in_valid = 0, in_last = 0, out_ready = 0, scan_en = 0;
     logic [127:0] in_data = '0;
     logic [17:0] scan_in = '0;
     logic in_ready, out_valid, out_last;
     logic [63:0] out_data;
     logic [17:0] scan_out;
     balaton_csu dut (.*);
     always #5 clk = ~clk;
     int edge_n;
     task automatic beat(input logic [127:0] d, input logic last);
       in_data = d; in_last = last; in_valid = 1;
       do @(posedge clk); while (!in_ready);
       #1 in_valid = 0; in_last = 0;
     endtask
     initial begin
       repeat (12) @(posedge clk);
       #2 rst_n = 1;
       edge_n = 0;
       forever begin
         @(posedge clk); edge_n++;
         #1 if (in_ready) begin $display("RELEASE in_ready high after rising edge %0d with rst_n high", edge_n); break; end
       end
       beat({64'h0, 4'h0, 60'h0}, 1);
       beat({64'h0, 4'h1, 10'd3, 9'd0, 10'd0, 8'd0, 8'd0, 4'd1, 5'd1, 6'd0}, 0);
       beat({120'h0, 8'h10}, 1);
       wait (out_valid);
       repeat (3) @(posedge clk);
       $display("RECORD out_valid=%0d out_last=%0d word %h", out_valid, out_last, out_data);
       #2 rst_n = 0;
       edge_n = 0;
       forever begin
         @(posedge clk); edge_n++;
         #1 $display("ASSERT edge %0d: in_ready=%0d out_valid=%0d", edge_n, in_ready, out_valid);
         if (!in_ready && !out_valid) break;
         if (edge_n > 8) break;
       end
       $finish;
     end
   endmodule

Output:

.. code-block:: text

   RELEASE in_ready high after rising edge 6 with rst_n high
   RECORD out_valid=1 out_last=1 word 000000c000020800
   ASSERT edge 1: in_ready=1 out_valid=1
   ASSERT edge 2: in_ready=1 out_valid=1
   ASSERT edge 3: in_ready=0 out_valid=0

``rst_n`` changes 2 ns after a rising edge, so the synchronizer takes it at
the next one. ``in_ready`` rises at the sixth rising edge with ``rst_n``
high, and both ports fall at the third with ``rst_n`` low while an
unconfigured record (one word) waits with ``out_ready`` low. Not run: a
record cut in its middle (the bench's record has one word), and an edge at
which the synchronizer misses ``rst_n`` (the fourth and seventh edges of the
notes), which a zero-delay simulation cannot show. Both rest on the reading
of ``csu_reset_ctrl``.
