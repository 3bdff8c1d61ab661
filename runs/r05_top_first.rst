r05: first top placement
========================

The top synthesized to 22,928 cells with 7,039 flops, the partitions standing
as black boxes with the slow views of their placed layouts (r03, r04). The die
was 462.3 x 224.6 um, with the predicate column on the west edge, the four
engines in a row 6 um apart, and the top's cells in a strip of 70 rows along the
south edge.

.. code-block:: text

   summary place wns_ns -0.068 tns_ns -0.068 hold_ns -0.033
   summary cells 35768 rvt 33792 lvt 1441 slvt 535 flops 7039 scan 7037 macros 5 taps 8330

One endpoint missed the -0.06 ns target by 8 ps:

.. code-block:: text

   Startpoint: u_record_merge.g_pair[0].u_arbiter.out_valid$_DFFE_PP_
   Endpoint: u_record_merge.g_queue[0].u_queue.u_fifo.head_data[34]$_DFFE_PP_
       97.311 u_record_merge.g_pair[0].u_arbiter.out_valid$_DFFE_PP_/QN (SDFHx1)
      ...      eight repeaters over about 330 um of the strip
     1173.005 u_record_merge.g_queue[0].u_queue.u_fifo.head_data[34]$_DFFE_PP_/D
      -67.772 slack (VIOLATED)

The record merge tree stands at the strip's east end next to the match port,
and engine 0's record queue stands under engine 0 at the west end. The
arbiter's ``first_ready`` is combinational from its ``out_valid`` and from the
match output's ready, and it pops the queue's FIFO, whose head register loads
the next entry in the same cycle. So the ready runs the length of the strip in
one cycle. A registered ready at the arbiter's inputs (a skid register) or
credits between the record queues and the first merge level would cut it.

The top's cells grew from 22,928 to 35,768 in placement, nearly all of it
buffers on the wide buses between the dispatch at the west end, the four engine
queues and the merge tree at the east end. Registers by block: engine queues
3,264 (depth 8), record queues 1,876, dispatch FIFO 1,092.

After the partitions were re-sized in r08 (a die 14 um narrower), the same path
met with 260 ps to spare, so the miss is placement-sensitive. The structural
risk stays until the RTL registers that ready.
