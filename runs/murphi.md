# Murphi model runs

## 1. Result

The two protocol models were checked with rumur v2025.02.02 by `model/murphi/run.sh`, which `make model` calls. The script takes the build folder as its only argument (build/murphi in the checkout by default), generates each checker, compiles it with `cc -O2 -mcx16 -std=c11` and runs it with a limit of 300 s. A run passes only with "No error found". After the two models it clears one design switch at a time and requires the checker to report the named failure. The last complete run, after t = 5 became an accepted value in rate_change, took 4 min 11 s on three threads with a machine load of 10 to 13, and every one of the eleven checks passed.

The results are listed below.

| Check | States | Rules fired | Time | Result |
|---|---|---|---|---|
| credit_flush | 4,887,728 | 33,334,076 | 102 s | no error |
| rate_change | 1,201,770 | 12,982,270 | 11 s | no error |
| credit_flush, mapper keeps credit across an FPGA reset | 917,833 | 5,365,590 | 7 s | "credit count of the mapper's epoch went backward" |
| credit_flush, missed alignment word discards credit | 4,956,792 | 33,839,348 | 99 s | liveness violated |
| credit_flush, acknowledgement without the wait | 67,568 | 358,300 | 1 s | "cell read twice or never written" |
| credit_flush, client side resets itself | 8,206 | 35,424 | 0 s | "acknowledgement while not waiting" |
| credit_flush, client reset keeps the awaited epoch | 3,084 | 12,384 | 0 s | deadlock |
| rate_change, encoder reads the live t register | 15,492 | 137,580 | 0 s | "row coded with another t than its header shows" |
| rate_change, framer reads T_NEXT at the header | 1,590 | 8,621 | 0 s | "accepted t is not the requested t" |
| rate_change, core restart clears the rate state | 7,482 | 62,467 | 0 s | "change in progress not announced again after a restart" |
| rate_change, core restart completes the change | 7,682 | 63,703 | 0 s | "change in progress not announced again after a restart" |

Most of the time of credit_flush is rumur's liveness proof, which runs on one thread over 2.27 million open constraints (20 s of search and 54 s of proof at a load of 8, 102 s in all at a load of 10 to 13). Every cover point in both models is reached, so none of the checked branches is vacuous. In rate_change this includes a change to t = 5 (11,520 hits) and a refusal for a t out of range (3,920 hits). The script was also seen to fail on a model with an error in it, on a limit of 20 s (credit_flush gave no result in time), and with rumur missing from the path.

## 2. Models

credit_flush.m holds one channel between the mapper and its ingress FIFO, as defined in sections 3 and 5 of the functional specification. The mapper, the client side and the core side are separate agents. Credit words, cells, the epoch-and-count handshake, the acknowledgement, the flush request and the synchronized write pointer are each a register or slot that another agent reads later, so any of them can lag. Credit words can be lost or repeated, cells can arrive with a cell error, and lane loss, mapper reset, core reset, client reset and FPGA reset can occur in any state. A "faults stop" rule leads from every state to its fault-free copy, and the liveness property requires that from every fault-free state a cell can still be read. Without that rule a later fault could always rescue a stuck channel and the property would prove nothing.

The model checks that the FIFO never overflows, that no slot is read twice or read without a cell in it, that every cell read carries the core's epoch and the expected sequence number, that the core never sees more cells than the FIFO holds, and that no counter in a handshake goes backward. An acknowledgement that arrives while the core is not waiting is an error. A rule-free state is reported as a deadlock.

rate_change.m is the rate-change path of section 4.3, one clock edge per rule. A management edge carries one host access (a write of T_NEXT, of REQUEST or of a clear of REFUSED) and runs the management half of a four-phase request handshake through two-flop synchronizers. A core edge judges a request in the edge in which it arrives, against the held request and the countdown of the last header, builds a row and passes the previous row to the encoder, or stalls the whole row pipeline as the row sequencer does. An accepted request is held for the next header. A block has a header row and one data row, and a row takes one core edge.

A core restart can occur in any state, including during a countdown, with a request held and with a decision that the management side has not yet read. It returns the row pipeline to a header and keeps t, pending t, a held request and the refusal flag of the next header. A countdown becomes a held request for the pending t, so block 0 announces the change again. The core half of the handshake is cleared. The core stays in reset until the management side has seen the reset through its own two-flop synchronizer. The management side answers FE to an access while it sees the core in reset and ends a request that the restart cut off with FE, whether or not the core had decided it. The far end restarts with the line, so the model's view of the header sequence starts again at the restart.

The model checks every row's t against its block's header, the header sequence 4, 3, 2, 1, 0 with the change at 0 and no second countdown during the first, that the first header after a restart shows the t in use before it and, if a change was held or counting down, that change with countdown 4, the requested t against the accepted t, that every request is decided at most once and that T_NEXT keeps the value written. Liveness requires that every request completes and every countdown ends once restarts stop.

## 3. Counterexamples

Each design switch in a model is true in the design. Clearing one gives the failure below, and each trace is the basis of a directed test.

The FPGA reset trace (30 steps) runs one cell through epoch 1, so the mapper holds granted 3 and sent 1 (33 and 1 at full size). An FPGA reset clears the epoch register and the reset flush brings it back to 1, so the first credit word after training shows epoch 1, granted 2. A mapper that keeps its credit state across the credit-lane training sees its own epoch with a smaller count. It would then number its next cell 1, which the receiver treats as a cell error, and with sent equal to granted it would never send again. The test resets the whole device in mid-traffic with the mapper model running and checks that data resumes without a flush storm.

The missed alignment word trace (38 steps) ends with cells freed in the current epoch and a single alignment word lost on the credit lane. Rule 3 of section 3.5, as written, makes the mapper drop its credit state and take the next credit word (epoch E, granted 32 plus the freed cells) as a new epoch with sent 0. Granted minus sent then lies outside 1 to 32, so the mapper never sends again. The FIFO drains, nothing requests a flush and the channel carries idle rows for good. The test corrupts one alignment word in mid-traffic and checks that data continues.

The acknowledgement trace (20 steps) writes one cell in epoch 1, after which a core reset moves the core to epoch 2 while its synchronized write pointer still shows 1. The client side releases epoch 2 with its write pointer at 0 and acknowledges at once. The core takes the acknowledgement, sees one cell and reads slot 0 again, which delivers the old cell a second time. The test runs a core reset with cells queued and checks the delivered stream for duplicates.

The client reset trace (11 steps) lets the client side reset itself, as the specification allows for all 16 lanes lost, while the core runs. On release it takes the unchanged epoch from the handshake, resets its write pointer and acknowledges, so a running core receives an acknowledgement and sees its write pointer go backward. The test drops all 16 lanes in mid-traffic.

The deadlock trace (9 steps) starts with the core waiting for the acknowledgement of epoch 1 that the client side has already sent. A client reset follows, the acknowledgement arrives and the core runs, but the client reset is released only while the core waits, so it is never released. The test asserts a client reset in the cycles between the client's acknowledgement and its arrival at the core.

The encoder trace (14 steps) changes t from 2 to 3. At the header with countdown 0 the framer switches t, and the data row of the previous block, whose header shows t = 2 and countdown 1, is coded with t = 3 by an encoder that reads the live register. The test checks every codeword of the two blocks around a change.

The restart traces (10 steps each) write REQUEST for the current t. The core accepts and holds it, and a core restart comes before the next header. A design that clears the rate state at a restart, as the first design did, drops the change, and one that completes the change at the restart would, with another t, switch t at a block boundary that no header announced. In both the first header after the restart shows countdown 0 where the held change should be announced. The framer testbench restarts the core during a countdown, with a request held, after an accepted and a refused request and in the cycle after countdown 4, and checks RATE_STATUS after each restart and the five headers that follow.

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

## 5. What the models leave out

credit_flush covers one channel with a FIFO of 2 cells instead of 32. Credit windows of 3 to 32 cells behave in the same way, but effects of a deep FIFO (many cells abandoned in one flush, a credit window reopening in steps) are not seen. Epochs are modulo 4 instead of 256, and states in which a held epoch is three or more flushes behind the core's, or an epoch in flight two or more, are discarded. This leaves out a message that outlives two flushes, which cannot happen when messages take well under a microsecond and two flushes are at least one SPI frame or one client reset hold apart. Sequence numbers are modulo 4, which keeps the two cells that a window of 2 allows apart from the two before them. Granted counts are modulo 8, so a count that goes back by up to five is still seen as going back. At most one cell and one credit word are in flight. The four lanes of a channel act as one, so deskew and the loss of a single lane are not modelled apart from a whole lane group. The other channels' credit words and the alignment word are not modelled, except that a missed alignment word loses one credit word. Rule 2 of section 3.5 reacts to one report of an unaligned lane instead of two. No clock runs, so the four-cycle wait, T_cs and T_ct appear only as the rule guards described above. A cell is read in two steps without its data, partial rows and the row buffer are not modelled, and the client side's own overflow alarm is not modelled because the overflow assertion never fires.

rate_change covers one channel with two rows per block and one core edge per row, so the eight cycles of a row and the t selection that is made a cycle ahead are not modelled. Row data, the header CRC, the far end and the other three channels are left out. The device reset appears only as the start state, with t = 2. t takes the values 2 to 6. The values 2 to 5 are accepted, as in an image built with t = 5, and 6 stands for every value that the image refuses (0, 1, 6 and 7). An image built without t = 5 is not checked separately. It differs only in the bound of the range check, which the earlier runs with T_HIGH at 4 covered. No property names the range itself, so a range check that accepted 6 would not be reported. The range is seen only in the cover point of a refusal, and an accepted value of any size passes the same header checks. A header built before a core restart and lost in the pipeline is not rebuilt, so the model checks the header sequence as built and not as received at the far end. A core restart is one step, so a request that reaches the framer in the first cycle of the reset is not modelled. T_NEXT and REFUSED are held on the management side, and REFUSED is not checked.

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
| Rate request | REQUEST captures T_NEXT. A REQUEST written while BUSY is refused at once. A request is judged when it reaches the framer and is refused while another is held, while the last header showed a countdown above 0, or when it names t outside 2 to 5 (2 to 4 on an image built without t = 5). A request in the cycle of the header that shows 0 is therefore refused. Status bit 2 is set in the next header, which is that same header when the request arrives with it. |
| Core restart and rate | t, pending t, a held request, REFUSED and T_NEXT are cleared only by the device reset. A core restart turns a countdown into a held request, so block 0 announces the change again with countdown 4, and clears the core half of the handshake. |
| Core restart and access | The core reset lasts until the management side has seen it, so a request in flight ends with FE and never reaches the framer twice. |
| Encoder | t is taken from the block descriptor of row 0 and held for the block. |
