Register ring node
=================

Every level has one ``ring_node``, which passes the register ring through the level and performs the requests addressed to it on the level's registers. The packet format, the statuses and the reset rules seen at the ports are specified in :doc:`interface`, section Register ring. This document describes how the node implements them.

The node has two halves and four synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - part
     - clock
     - function
   * - ``u_link`` (``ring_link``)
     - ``ring_clk``
     - input and output registers, forwarding, answers in place, the held command and the ring side of the handshake
   * - ``u_core`` (``ring_core_side``)
     - ``clk``
     - the core side of the handshake, ``req_valid``, the held response
   * - ``u_sync_request``
     - ``clk``
     - the request into the core domain
   * - ``u_sync_ring_reset``
     - ``clk``
     - the level's ``ring_rst_n`` pin into the core domain
   * - ``u_sync_ack``
     - ``ring_clk``
     - the acknowledge into the ring domain
   * - ``u_sync_core_reset``
     - ``ring_clk``
     - the level's ``rst_n`` pin into the ring domain

``ring_rst_n`` and ``rst_n`` of the node are the level's own synchronized resets. The raw pins are used only as data into the two reset synchronizers above, so the node sees the other domain's reset about two cycles of its own clock after the pin changes. The ``test_mode`` input is not used by the node.

Forwarding
----------

``ring_rx_data`` and ``ring_rx_frame`` go straight into the input registers, and ``ring_tx_data`` and ``ring_tx_frame`` leave from the output registers. A packet that the node passes on leaves it two ``ring_clk`` cycles after it arrived, with its bytes consecutive. A request with a hop count above 0 leaves with the hop count reduced by 1, and a response leaves unchanged. A busy or reset answer also leaves in place of its request with the same two-cycle delay. On the five-node ring such an answer, like a request whose hop count exceeds the last node, appears at the last node's output 10 ``ring_clk`` cycles after it was presented at the top node's input.

Taking a packet
---------------

The node decides what to do with a packet when its first byte is in the input register and the input register held ``ring_rx_frame`` low one edge before. That edge is called the decision below. Later bytes of a packet that was not taken at its first byte are ignored.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - first byte and node state at the decision
     - action
   * - response, or request with hop count above 0
     - forwarded
   * - request with hop count 0, handshake idle, core side out of reset
     - taken: bytes 1 to 7 are loaded into the held command
   * - request with hop count 0, core side in reset
     - answered in place with status reset
   * - request with hop count 0, handshake not idle
     - answered in place with status busy
   * - a packet to forward or to answer in place while the node sends its own response, or in the cycle after its last byte
     - dropped whole

The handshake is idle when the ring side is in state ``IDLE`` and the synchronized acknowledge is low. The core side counts as in reset while the synchronized ``rst_n`` pin is low. A taken request whose frame ends before byte 7 is abandoned without an answer. Bytes after byte 7 of a taken request are ignored.

An answer in place keeps bytes 2 to 7 of the request, replaces byte 0 by 8'h80 and replaces byte 1 by the write bit and the status.

Crossing into the core
----------------------

The ring side follows these states.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - state
     - ``req``
     - leaves when
   * - ``IDLE``
     - 0
     - a request is taken (to ``LOAD``)
   * - ``LOAD``
     - 0
     - byte 7 has been loaded (to ``CROSS``), or the frame ends early (to ``IDLE``)
   * - ``CROSS``
     - 1 from the second cycle
     - the synchronized acknowledge is high (status done, or refused if the core side held a refusal), or the core side is in reset (status reset); both go to ``REPLY`` and lower ``req``
   * - ``REPLY``
     - 0
     - the eighth byte of the response has been sent (to ``IDLE``)

``req`` rises one ``ring_clk`` cycle after the last byte of the held command was loaded, so the command has settled long before the core side can see the request. The response starts when the output register is free and was low on the previous edge, and a packet that is being forwarded when the answer is ready goes out first. Bytes 4 to 7 of the response carry the held read data for a read answered done and the request's data bytes otherwise.

The core side follows these states.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - state
     - function
   * - ``IDLE``
     - waits for the synchronized request while the ring domain is out of reset, then goes to ``WAIT`` and pulses ``req_valid`` for one cycle
   * - ``WAIT``
     - waits for ``resp_valid``, which may come in the same cycle as ``req_valid`` or any later cycle, loads ``resp_refused`` and ``resp_rdata`` into the held response and goes to ``DONE``
   * - ``DONE``
     - holds the acknowledge high until the synchronized request falls, then returns to ``IDLE``

The acknowledge is a register that follows the state one ``clk`` cycle late. It is high from the cycle after the core side enters ``DONE``, at whose edge the held response loads, until the cycle after it leaves ``DONE``, and also in the cycle after any cycle in ``WAIT`` with the synchronized request low. A core reset near the edge that loads the held response therefore clears the state before the acknowledge can rise, and an acknowledge never reports a response that the reset spoiled. The second case occurs only when a ring reset has removed the request of an access that the registers are still performing. The ring side then answers every request busy until that access has ended, so a new command is never loaded under an access in progress.

The registers behind the core side must give exactly one ``resp_valid`` for every ``req_valid``. ``req_write``, ``req_addr`` and ``req_wdata`` are stable from one ``clk`` cycle before ``req_valid`` until the acknowledge has returned to the ring side, which is after ``resp_valid``. The registers are reset by the same ``rst_n`` as the core side, and an access that a core reset interrupts is abandoned by both.

With registers that answer within 6 ``clk`` cycles, the response to a taken request leaves the node 12 to 14 ``ring_clk`` cycles later than the request would have left it if forwarded. On the five-node ring a done or refused answer therefore appears at the last node's output 22 to 24 cycles after the request was presented at the top node's input, whichever node performed it.

Registers without reset
-----------------------

The held command (``held_write``, ``held_addr``, ``held_wdata`` in ``ring_link``) and the held response (``held_refused``, ``held_rdata`` in ``ring_core_side``) have no reset. A ring reset that cleared the held command while the core side performs it would present a mixed or zero command to the registers, and a core reset that cleared the held response between the acknowledge and the response would turn a refusal into done or change read data. Neither register is used before it has been loaded by an access. Every other register of the node has an asynchronous reset.

The input frame register and its history reset to 1, so that a packet already running when the ring domain leaves reset is ignored whole.

Resets
------

Both clocks must run while either reset is asserted. After power-up both resets must be asserted together at their minimum lengths given in :doc:`interface`. A ring side that has never been reset can hold a raised request with an arbitrary command, which the core side would perform once its own reset ends.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - outcome
   * - ``rst_n`` low, request not yet taken
     - answered reset in place when the decision falls on the second ``ring_clk`` edge after ``rst_n`` rises or earlier (the third when the rise falls within the synchronizer's setup window), and taken when it falls later
   * - ``rst_n`` low while the request is loaded or crossing
     - the ring side sees the reset within three ``ring_clk`` edges, lowers ``req`` and answers reset. A write that the registers completed before the reset reached them stays performed. The acknowledge may also have arrived first, and the answer is then done.
   * - ``rst_n`` at 128 ns
     - ``req`` is low from the third ``ring_clk`` edge after ``rst_n`` falls (the fourth within the setup window), which is less than 97 ns after the fall and so before the core side leaves reset, so a request is never performed after the reset that interrupted it
   * - ``ring_rst_n`` low
     - every ring register clears, packets in the ring and answers not yet sent are lost. The core side ignores a request seen after the synchronized ring reset, finishes an access that it had started, and returns to ``IDLE`` when the request has fallen. The held command does not change, so that access is performed whole.
   * - ``ring_rst_n`` rises
     - the ring side leaves reset on the second ``ring_clk`` edge after the rise, or the third when the rise falls within the synchronizer's setup window. A packet whose first byte is registered on one of the first three edges after the rise is ignored whole. One registered on the fourth edge is taken, or ignored whole when the rise falls within the setup window, and every later one is taken.
   * - both low together
     - as ``ring_rst_n``, and the registers' own reset abandons any access in progress

A ring master that waits the 4 cycles of :doc:`interface` is therefore always heard, also when its reset rise falls within one ``ring_clk`` setup window of an edge. A master synchronous to ``ring_clk`` would be heard after 3.

Packets outside the protocol
----------------------------

The ring master keeps one request in flight, so a node never receives a packet while it sends its own response. When that happens all the same, the arriving packet is dropped whole and nothing is left waiting. A second request to a node whose handshake is busy is answered busy, or dropped when the node is sending. A frame of more than eight bytes is forwarded as it comes, and frames shorter than eight bytes are forwarded or abandoned as described above.

Clock crossings
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - path
     - to clock
     - why it is safe
   * - ``req``
     - ``clk``
     - ``u_sync_request``
   * - ``ack``
     - ``ring_clk``
     - ``u_sync_ack``
   * - ``rst_n`` pin, ``ring_rst_n`` pin
     - the other clock
     - ``u_sync_core_reset``, ``u_sync_ring_reset``
   * - held command to ``req_*`` and the registers
     - ``clk``
     - stable for at least one ``ring_clk`` cycle plus the synchronizer before ``req_valid``, and until the acknowledge returns
   * - held response to the response bytes
     - ``ring_clk``
     - loaded one ``clk`` edge before the acknowledge rises and read two ``ring_clk`` edges after it is seen, stable until the next request

The partition constraints bound every path between the two clocks to one ``clk`` period, which these margins cover.

Verification
------------

The unit testbench in ``tests/unit/ring`` builds a ring of five nodes in the design's order, each with its level's two ``reset_sync`` instances and a register stub on the core side. A stub holds 64 words, refuses every address in 16'hF000 to 16'hFFFF, reads 0 and ignores writes at other addresses, and answers each access after 0 to 6 ``clk`` cycles drawn from a seeded generator. A stub records every access that it completes with its node, address and full data, and checks that the command does not change while it is performing it. Every request carries a serial number in its data, so every record is matched to exactly one request.

The bench drives the ring at ``ring_clk`` 32 ns with a non-integer phase against ``clk`` 8 ns and checks every packet at the ring output. A request answered done or refused must have been performed exactly once. A request answered busy must not have been performed. One answered reset, or lost in a ring reset, must have been performed whole once or not at all. Any record that does not match a request exactly fails the run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - phase
     - content
   * - traffic
     - 285 requests from ``model/ring.py`` (``tests/cases/ring/traffic.hex``, written by ``gen_cases.py``), compared byte for byte: reads and writes on every node, back-to-back writes to one node with their read-back, refused and unmapped addresses, hop counts 5 to 127
   * - busy
     - a second request to the same node 0 to 30 cycles after the first, on every node. At 0 cycles it must be answered busy
   * - collision
     - a request to ``u_chan1`` followed 0 to 40 cycles later by one to ``u_chan3``, which can meet the first one's answer
   * - resets
     - ``rst_n`` alone, ``ring_rst_n`` alone and both together at their minimum lengths, started at every ``clk`` cycle over 46 ``ring_clk`` cycles of a write to the top, ``u_chan1`` and ``u_chan2``. Then a second write, sent in the first ring cycle after a ring reset ends (it must be ignored whole) or in the third (it must be done), or after a core reset in its first ring cycle, or as soon as the first write has been answered if that is later (done, or reset inside the window of :doc:`interface`), and a read of every node

Packets that only pass the ring and busy answers must take exactly 2 cycles a node. After every case every node must answer a read, and the ring outputs and ``req_valid`` must never be unknown out of reset.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - run
     - settings
     - result
   * - ``phase53``
     - phase 5.3 ns, random start
     - pass, 50,729 checks
   * - ``phase19``
     - phase 1.9 ns, random start
     - pass, 50,737 checks
   * - ``phase61``
     - phase 6.1 ns, random start
     - pass, 50,736 checks
   * - ``slow31``
     - phase 3.1 ns, random start, stubs sometimes answering after 80 to 86 cycles, which outlasts a ring reset
     - pass, 50,406 checks
   * - ``drift``
     - ``ring_clk`` 31.9 ns, so that the clocks pass through every phase, random start
     - pass, 50,747 checks
   * - ``four_state``
     - phase 4.6 ns, registers start unknown
     - pass, 50,728 checks

In the reset sweep of ``phase53``, ``rst_n`` alone gave 132 reset answers, of which 4 had been performed before the reset reached the registers. ``ring_rst_n`` alone lost 678 requests (writes in flight and writes sent in the first cycle after the reset), of which 216 had been performed whole. The busy answer after a ring reset (the ``WAIT`` case above) occurs only in ``slow31``, 23 times.

The bench was seen to fail on a changed expected byte in the traffic file and on an expectation that a packet started in the first cycle after a ring reset is answered. It also fails on each of these changes to the node: the frame history reset to 0, a reset on the held command, no reset answer for a request crossing when the core enters reset, no busy answer, no dropping while sending, no hop count decrement, no reset on ``ring_tx_data`` (four-state run), the acknowledge without its ``WAIT`` case (``slow31``), and a refusal answered done. It does not fail when the core side stops ignoring a request during a ring reset, because the request and the reset then cross in the same synchronizer cycle and the access is still performed whole. Metastability is not simulated, and the node's timing across the two clocks is left to the constraints and the sign-off crossing check.
