Run 01: first synthesis of both levels
======================================

``make synth-dte_channel synth-dte`` on the first full RTL, ``WRITE_FIFO_DEPTH`` 16, synthesis aiming at the whole period.

.. code-block:: text

   dte_channel: cells 29749, registers 14716, area 6041.442, worst slack -137.6357
     Startpoint req_walk_write ... Endpoint u_sequencer.walker_write_addr[1][0]
   dte:         cells 29931, registers 6661, area 6451.078, worst slack -53.0107
     Startpoint host2_rsp_ready ... Endpoint u_host_port2.out_data[16]

Both worst paths started at ports. In the partition, south inputs with 355.6 ps of input delay fed queue enables and a ready output without a register, although the budget assumes a flop on both sides of the boundary. At the top, ``host<c>_rsp_ready`` ran through ten levels of logic into the output data register. The partition was also 35% over the specification's estimate of 22,000 cells: each write FIFO entry costs about 1,090 cells (547 flops and its share of the head read).

These results led to runs 02 and 03.
