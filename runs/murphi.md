# Murphi model runs

## 1. Result

The two protocol models were checked with rumur v2025.02.02 by `model/murphi/run.sh`, which `make model` calls. The script takes the build folder as its only argument (build/murphi in the checkout by default), generates each checker, compiles it with `cc -O2 -mcx16 -std=c11` and runs it with a limit of 300 s. A run passes only with "No error found". After the two models it clears one design switch at a time and requires the checker to report the named failure. The last complete run, of the models at ef60dbb, took 4 min 42 s on three threads with a machine load of 13 to 23, and every one of the twelve checks passed.

The results are listed below.

| Check | States | Rules fired | Time | Result |
|---|---|---|---|---|
| credit_flush | 4,887,728 | 33,334,076 | 87 s | no error |
| rate_change | 6,686,860 | 71,228,210 | 72 s | no error |
| credit_flush, mapper keeps credit across an FPGA reset | 917,833 | 5,365,590 | 8 s | "credit count of the mapper's epoch went backward" |
| credit_flush, missed alignment word discards credit | 4,956,792 | 33,839,348 | 83 s | liveness violated |
| credit_flush, acknowledgement without the wait | 67,568 | 358,300 | 1 s | "cell read twice or never written" |
| credit_flush, client side resets itself | 8,206 | 35,424 | 0 s | "acknowledgement while not waiting" |
| credit_flush, client reset keeps the awaited epoch | 3,084 | 12,384 | 0 s | deadlock |
| rate_change, encoder reads the live t register | 51,484 | 437,691 | 0 s | "row coded with another t than its header shows" |
| rate_change, framer reads T_NEXT at the header | 1,437 | 7,249 | 0 s | "accepted t is not the requested t" |
| rate_change, core restart clears the rate state | 14,197 | 111,497 | 0 s | "change in progress not announced again after a restart" |
| rate_change, core restart completes the change | 14,197 | 111,497 | 0 s | "change in progress not announced again after a restart" |
| rate_change, core restart keeps a change whose countdown 1 header has not left | 233,577 | 2,141,761 | 2 s | "restart changes t unannounced" |

Most of the time of both models is rumur's liveness proof, which runs on one thread. In the last run credit_flush searched for 18 s and then proved 2.29 million open constraints, and rate_change searched for 30 s and proved 5.01 million. Every cover point in both models is reached, so none of the checked branches is vacuous. In rate_change this includes a change to t = 5 (19,920 hits), a refusal for a t out of range (12,440 hits), a restart that undoes a change (746,720 hits), one that does so after the countdown 1 header has left but before the framer has seen it leave (308,640 hits), one that undoes a change while a later one is held (403,200 hits) or counting down (224,000 hits), and a block 0 coded at the t that a countdown 1 header announced (845,280 hits). The script was also seen to fail on a model with an error in it, on a limit of 20 s (credit_flush gave no result in time), and with rumur missing from the path.

## 2. Models

credit_flush.m holds one channel between the mapper and its ingress FIFO, as defined in sections 3 and 5 of the functional specification. The mapper, the client side and the core side are separate agents. Credit words, cells, the epoch-and-count handshake, the acknowledgement, the flush request and the synchronized write pointer are each a register or slot that another agent reads later, so any of them can lag. Credit words can be lost or repeated, cells can arrive with a cell error, and lane loss, mapper reset, core reset, client reset and FPGA reset can occur in any state. A "faults stop" rule leads from every state to its fault-free copy, and the liveness property requires that from every fault-free state a cell can still be read. Without that rule a later fault could always rescue a stuck channel and the property would prove nothing.

The model checks that the FIFO never overflows, that no slot is read twice or read without a cell in it, that every cell read carries the core's epoch and the expected sequence number, that the core never sees more cells than the FIFO holds, and that no counter in a handshake goes backward. An acknowledgement that arrives while the core is not waiting is an error. A rule-free state is reported as a deadlock.

rate_change.m is the rate-change path of section 4.3, one clock edge per rule. A management edge carries one host access (a write of T_NEXT or of REQUEST) and runs the management half of a four-phase request handshake through two-flop synchronizers. A core edge judges a request in the edge in which it arrives, against the held request and the countdown of the last header, builds a row and passes the previous row to the encoder, or stalls the whole row pipeline as the row sequencer does. An accepted request is held for the next header. A block has a header row and one data row, and a row takes one core edge. Every header built enters a line queue of three headers, from which it leaves in order to the far end in a rule of its own. A full queue holds the framer at the header, as the encoders hold it on the device. The framer learns of each departure through a flag that may lag it, but that is set before the next header leaves, which stands for the 64 to 74 slots by which the core's slot count trails a departure against the 1,024 slots of a block.

A core restart can occur in any state, including during a countdown, with a request held and with a decision that the management side has not yet read. It returns the row pipeline to a header, empties the line queue and keeps t, the t before the last change, pending t and a held request. If the countdown 0 header of the last change was built and the framer has not seen its countdown 1 header leave, the change is undone. t goes back to the t before it and the change is held again, or the later change is held if one was held or counting down. Otherwise a countdown becomes a held request for the pending t. Either way block 0 announces the change again with countdown 4. The core half of the handshake is cleared. The core stays in reset until the management side has seen the reset through its own two-flop synchronizer. The management side answers FE to an access while it sees the core in reset and ends a request that the restart cut off with FE, whether or not the core had decided it. The far end restarts with the line and keeps the last header it received.

The model checks every row's t against its block's header, and at the far end the header sequence 4, 3, 2, 1, 0 with the change at 0 and no second countdown during the first. Block 0 after a restart must be coded at the t of the last header received, or at its pending t where that header showed countdown 1. If a change was held or counting down at the restart, or block 0 is coded at another t than the framer had reached, block 0 must show countdown 4 and the t the framer was heading for. The model also checks the requested t against the accepted t, that every request is decided at most once and that T_NEXT keeps the value written. Liveness requires that every request completes and every countdown ends once restarts stop.

## 3. Counterexamples

Each design switch in a model is true in the design. Clearing one gives the failure below, and each trace is the basis of a directed test.

The FPGA reset trace (30 steps) runs one cell through epoch 1, so the mapper holds granted 3 and sent 1 (33 and 1 at full size). An FPGA reset clears the epoch register and the reset flush brings it back to 1, so the first credit word after training shows epoch 1, granted 2. A mapper that keeps its credit state across the credit-lane training sees its own epoch with a smaller count. It would then number its next cell 1, which the receiver treats as a cell error, and with sent equal to granted it would never send again. The test resets the whole device in mid-traffic with the mapper model running and checks that data resumes without a flush storm.

The missed alignment word trace (38 steps) ends with cells freed in the current epoch and a single alignment word lost on the credit lane. Rule 3 of section 3.5, as written, makes the mapper drop its credit state and take the next credit word (epoch E, granted 32 plus the freed cells) as a new epoch with sent 0. Granted minus sent then lies outside 1 to 32, so the mapper never sends again. The FIFO drains, nothing requests a flush and the channel carries idle rows for good. The test corrupts one alignment word in mid-traffic and checks that data continues.

The acknowledgement trace (20 steps) writes one cell in epoch 1, after which a core reset moves the core to epoch 2 while its synchronized write pointer still shows 1. The client side releases epoch 2 with its write pointer at 0 and acknowledges at once. The core takes the acknowledgement, sees one cell and reads slot 0 again, which delivers the old cell a second time. The test runs a core reset with cells queued and checks the delivered stream for duplicates.

The client reset trace (11 steps) lets the client side reset itself, as the specification allows for all 16 lanes lost, while the core runs. On release it takes the unchanged epoch from the handshake, resets its write pointer and acknowledges, so a running core receives an acknowledgement and sees its write pointer go backward. The test drops all 16 lanes in mid-traffic.

The deadlock trace (9 steps) starts with the core waiting for the acknowledgement of epoch 1 that the client side has already sent. A client reset follows, the acknowledgement arrives and the core runs, but the client reset is released only while the core waits, so it is never released. The test asserts a client reset in the cycles between the client's acknowledgement and its arrival at the core.

The encoder trace (17 steps) changes t from 2 to 3. At the header with countdown 0 the framer switches t, and the data row of the previous block, whose header shows t = 2 and countdown 1, is coded with t = 3 by an encoder that reads the live register. The test checks every codeword of the two blocks around a change.

The restart traces (11 steps each) write REQUEST for the current t. The core accepts and holds it, and a core restart comes before the next header. A design that clears the rate state at a restart, as the first design did, drops the change, and one that completes the change at the restart would, with another t, switch t at a block boundary that no header announced. In both block 0 reaches the far end with countdown 0 where the held change should be announced. The framer testbench restarts the core during a countdown, with a request held, after an accepted and a refused request and in the cycle after countdown 4, and checks RATE_STATUS after each restart and the five headers that follow.

The undone change trace (24 steps) changes t from 2 to 3. The headers with countdown 4 and 3 leave the line, and the framer builds the countdown 0 header while countdown 2 and 1 are still on the line. A core restart then cuts off all three. A design that keeps the change codes block 0 at t = 3, while the last header at the far end showed t = 2 with countdown 3, so t changes at a boundary that no header announced. No directed test runs this trace yet, and the framer RTL does not yet undo a change at a restart.

The T_NEXT trace (6 steps) writes REQUEST with T_NEXT = 2 and then T_NEXT = 3 before the request reaches the framer. A framer that reads T_NEXT at the header starts a countdown to 3. The test writes T_NEXT while BUSY is set.

## 4. Runs that changed the model

Two early stops of credit_flush were faults of the model itself, an assertion that did not allow the older pair after a client reset and the checker's record of abandoned cells. The next run stopped on a FIFO overflow. After a client reset the handshake still held the pair of the previous epoch, and the released client side took it with its write pointer at 0. The mapper had not yet seen the credit-lane training and went on sending with its old credit, so a third cell reached a full FIFO. In the design the client reset is held for T_cs (6.8 us), far longer than the credit-lane cycle (267 ns) in which the mapper sees training, so the model now releases the client reset only after the mapper has seen training and no cell is in flight. The specification has to state this margin.

The state count was then cut four times, as shown below.

| Configuration | States | Time | Result |
|---|---|---|---|
| Two cells in flight on the lanes, handshake relaunched whenever idle | 24.4 M | 163 s search, liveness unfinished at 300 s | cut |
| One cell in flight | 15.1 M | 259 s | no error, liveness vacuous |
| Faults stop, handshake launched on a change, epochs within two flushes | 10.5 M | 250 s | no error |
| Epochs in flight within one flush, liveness only in fault-free states | 4.9 M | 74 s | no error |

One intermediate run reported a false liveness failure. The epoch window discarded every state in which a flush request two flushes old was still waiting, which cut the only path to recovery. Requests still waiting at the reset step now belong to the flush that is running and are dropped there, as the design does. A deadlock on a credit word waiting at an unlocked mapper receiver was a gap in the model and was closed by letting such a word pass.

rate_change was extended for the core restart. The model used to judge a request at the header. It now judges it when it arrives, as the framer does, because a restart between the acceptance and the next header is the case that decides whether a change can be lost. It was first run with a restart that completes a change in progress at once, and found no error (358,056 states). The rule was then changed so that a restart never switches t at an unannounced boundary, and the model with the new rule found no error with 427,896 states, against 185,568 before the restart was added.

rate_change still refused t = 5 after the second release began to accept it, because 5 was the model's stand-in for every value out of range. The model now accepts 2 to 5 and takes 6 as the refused value, as section 4.3 of the functional specification and section 4.3 (channel pages) of the interface specification state. The refused value is still reached and refused, every switch still gives its counterexample, and each trace keeps its length (14, 6, 10 and 10 steps). The figures before and after are listed below.

| Check | States, t 2 to 4 | States, t 2 to 5 | Time, t 2 to 5 |
|---|---|---|---|
| rate_change | 427,896 | 1,201,770 | 11 s |
| encoder reads the live t register | 10,024 | 15,492 | 0 s |
| framer reads T_NEXT at the header | 1,067 | 1,590 | 0 s |
| core restart clears the rate state | 4,872 | 7,482 | 0 s |
| core restart completes the change | 5,032 | 7,682 | 0 s |

The state count grows by a factor of 2.8 because every t register of the model takes one more value. The whole run stays under the limit of five minutes, so nothing was cut.

rate_change then took the line between the framer and the far end, with the restart rule of section 4.3 that undoes a change whose countdown 1 header the framer has not seen leave. Before, the far end saw each header as it was built, so a restart that cut off the headers of a change in flight could not be seen. The first run with a queue of three took 30.1 million states and 388 s, over the limit. Two cuts removed state that no property read. The row word passed to the encoder now keeps only the t of its header, and REFUSED, the status bit 2 flag and the clear of REFUSED were dropped. The runs are listed below (three threads, machine load 3 to 23).

| Configuration | States | Time | Result |
|---|---|---|---|
| Queue of 3, whole header in the row word, REFUSED kept | 30,131,180 | 388 s | no error, over the limit |
| Queue of 2, as above | 17,065,980 | 203 s | no error |
| Queue of 3, t only in the row word | 22,008,210 | 257 s | no error |
| Queue of 2, REFUSED and status bit 2 dropped | 3,898,900 | 34 s | no error |
| Queue of 3, REFUSED and status bit 2 dropped (ef60dbb) | 6,686,860 | 68 s | no error |

The last configuration was kept. Five edits of the model's framer were each seen to fail, none of them kept: a flag that may lag past the next departure and a framer that never settles a change (both "restart changes t unannounced"), settling one header early (the same), an undo that does not hold the change again ("change in progress not announced again after a restart") and an undo that holds the undone t in place of a later held one ("accepted t is not the requested t").

## 5. What the models leave out

credit_flush covers one channel with a FIFO of 2 cells instead of 32. Credit windows of 3 to 32 cells behave in the same way, but effects of a deep FIFO (many cells abandoned in one flush, a credit window reopening in steps) are not seen. Epochs are modulo 4 instead of 256, and states in which a held epoch is three or more flushes behind the core's, or an epoch in flight two or more, are discarded. This leaves out a message that outlives two flushes, which cannot happen when messages take well under a microsecond and two flushes are at least one SPI frame or one client reset hold apart. Sequence numbers are modulo 4, which keeps the two cells that a window of 2 allows apart from the two before them. Granted counts are modulo 8, so a count that goes back by up to five is still seen as going back. At most one cell and one credit word are in flight. The four lanes of a channel act as one, so deskew and the loss of a single lane are not modelled apart from a whole lane group. The other channels' credit words and the alignment word are not modelled, except that a missed alignment word loses one credit word. Rule 2 of section 3.5 reacts to one report of an unaligned lane instead of two. No clock runs, so the four-cycle wait, T_cs and T_ct appear only as the rule guards described above. A cell is read in two steps without its data, partial rows and the row buffer are not modelled, and the client side's own overflow alarm is not modelled because the overflow assertion never fires.

rate_change covers one channel with two rows per block and one core edge per row, so the eight cycles of a row and the t selection that is made a cycle ahead are not modelled. Row data, the header CRC, the status bits, the far end's decoding and the other three channels are left out. The far end reads only t, pending t and countdown of each header. The device reset appears only as the start state, with t = 2. t takes the values 2 to 6. The values 2 to 5 are accepted, as in an image built with t = 5, and 6 stands for every value that the image refuses (0, 1, 6 and 7). An image built without t = 5 is not checked separately. It differs only in the bound of the range check, which the earlier runs with T_HIGH at 4 covered. No property names the range itself, so a range check that accepted 6 would not be reported. The range is seen only in the cover point of a refusal, and an accepted value of any size passes the same header checks. On the device a header is built 2,247 to 2,293 slots before it leaves lane 0 and leaves lane 15 1,950 slots later, so 4 or 5 headers are between the framer and the far end in steady running. The model's queue holds 3, and one more may have left unseen. This reaches every case that the restart rule and the far-end check tell apart, for example the far end at countdown 2 with countdown 1, countdown 0 and a later change's countdown 4 on the line, or countdown 1 left unseen with a later change at countdown 3 behind countdown 0. Left out are a later change at countdown 3 or below while countdown 1 is still on the line, which the restart treats as any other countdown, and a second change that ends before the first has settled, which needs six headers in flight and would fire an assertion. The queue can also run shorter than on the device, down to empty, which adds orders of events that the device does not have. The slot count and its 64-slot margin appear only as the departure flag. A core restart is one step, so a request that reaches the framer in the first cycle of the reset is not modelled. T_NEXT is held on the management side. REFUSED, status bit 2 and the clear of REFUSED are not modelled.

## 6. Rules the passes depend on

Both models pass only under the rules below, which the specification has to carry.

| Area | Rule |
|---|---|
| Mapper rule 3 | The mapper drops its credit state only when it sees training on the credit lane. A missed alignment word alone makes it slip back onto the next one and keep its credit state. |
| Release | The client side acknowledges a new epoch only after its reset write pointer has reached the core's synchronizer. |
| Client reset | The core asserts every client reset, after it has stopped using the write pointer, and holds it until its reset step is done and for at least T_cs. The client side reports the loss of all 16 lanes as a request. |
| Client reset while waiting | A client reset while the core waits for an acknowledgement runs the reset step again with a new epoch. |
| Requests and acknowledgements | Both carry an epoch. The core acts on a request of its own epoch while running, drops an older one, and drops requests still waiting at the reset step. An older acknowledgement is dropped. |
| Epoch after an FPGA reset | The register is cleared and the reset flush increments it, so the first epoch is 1. |
| Valid | Set while the client side holds an epoch, clear from a client reset until the first pair arrives. |
| Older pair | After a client reset the handshake can deliver one pair of an older epoch. Cells taken against it are abandoned at the next release. |
| Rate request | REQUEST captures T_NEXT. A REQUEST written while BUSY is refused at once. A request is judged when it reaches the framer and is refused while another is held, while the last header showed a countdown above 0, or when it names t outside 2 to 5 (2 to 4 on an image built without t = 5). A request in the cycle of the header that shows 0 is therefore refused. |
| Core restart and rate | t, the t before the last change, pending t, a held request and T_NEXT are cleared only by the device reset. A core restart undoes a change whose countdown 0 header was built while its countdown 1 header had not been seen to leave, and holds that change again unless a later one was held or counting down. It turns a countdown into a held request, so block 0 announces the change again with countdown 4, and clears the core half of the handshake. |
| Departure seen | The core sees a header leave before the next header leaves. |
| Core restart and access | The core reset lasts until the management side has seen it, so a request in flight ends with FE and never reaches the framer twice. |
| Encoder | t is taken from the block descriptor of row 0 and held for the block. |
