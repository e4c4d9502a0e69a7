#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# throughput.py    cycle model of ROB bank and retire occupancy
# ---------------------------------------------------------------------------

import argparse
import heapq
import random
import sys
from bisect import bisect_left, insort
from collections import OrderedDict, deque
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ref_model as formats  # noqa: E402

# ---------------------------------------------------------------------------
# Pipeline and sizes
# ---------------------------------------------------------------------------

COMPLETION_TO_READ = 3      # completion register, status update and ready push
READ_TO_RETIRE     = 2      # word at the SRAM output, retire
READ_TO_COMMAND    = 4      # entry word, atomic-buffer word, command register
ROWS               = 256
BANK_QUEUE         = 4
CONTEXT_CACHE      = 8
PREFETCH_CYCLES    = 3      # held pick's QP seen, its context read, then installed
QP_KNOWN_CYCLES    = 2      # held pick's first read beside a walk to its QP registered
WRITEBACK_BUFFER   = 1
ACK_TABLE          = 32
BUFFER_SLOTS       = 256
ACK_TIMEOUT        = 1750   # 2000 ns at 875 MHz
COALESCE_LIMIT     = 16
FENCES_HELD        = 3

# transcript layout
CONFIG_CYCLE       = 300
TRAFFIC_CYCLE      = 400


@dataclass
class Workload:
    name:       str
    qps:        list
    mix:        tuple
    fence_rate: float
    tags:       str
    latency:    tuple
    warmup:     int
    window:     int
    order:      str = "random"


def parity_qps(count, parity):
    return [qp for qp in range(formats.QPS) if formats.context_macro(qp) == parity][:count]


WORKLOADS = {
    "workload":      Workload("workload", list(range(16)), (0.9, 0.05, 0.05), 1 / 256,
                              "sequential", (16, 64), 2000, 10000),
    "random_even":   Workload("random_even", list(range(0, 32, 2)), (0.9, 0.05, 0.05), 1 / 256,
                              "random", (16, 64), 2000, 10000),
    "few_qps":       Workload("few_qps", list(range(8)), (0.8, 0.1, 0.1), 1 / 256,
                              "sequential", (16, 64), 2000, 10000),
    "peak":          Workload("peak", [0], (1.0, 0.0, 0.0), 0.0,
                              "sequential", (32, 32), 500, 2000),
    "context_worst": Workload("context_worst", parity_qps(16, 0), (0.8, 0.1, 0.1), 1 / 256,
                              "sequential", (16, 64), 2000, 10000, "round robin"),
    "context_write": Workload("context_write", parity_qps(16, 0), (1.0, 0.0, 0.0), 0.0,
                              "sequential", (32, 32), 2000, 10000, "round robin"),
}


class Operation:
    __slots__ = ("serial", "tag", "qp", "opcode", "fence", "fence_bit", "psn", "address",
                 "operand", "accept", "done_at", "commanded", "successor", "needs_link",
                 "predecessor", "link_ready_at", "retired", "parked", "waiting_link")

    def __init__(self, serial, tag, qp, opcode, fence_bit, psn, accept):
        self.serial        = serial
        self.tag           = tag
        self.qp            = qp
        self.opcode        = opcode
        self.fence_bit     = fence_bit
        self.fence         = bool(fence_bit)
        self.psn           = psn
        self.address       = 0
        self.operand       = 0
        self.accept        = accept
        self.done_at       = None
        self.commanded     = False
        self.successor     = None
        self.predecessor   = None
        self.needs_link    = False
        self.link_ready_at = None
        self.retired       = False
        self.parked        = False
        self.waiting_link  = False


# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------


class Block:
    def __init__(self, workload, banks, seed, transcript=None):
        self.workload   = workload
        self.banks      = banks
        self.tags       = ROWS * banks
        self.requests   = random.Random(seed)
        self.delays     = random.Random(seed + 1000)
        self.transcript = transcript
        self.cycle      = 0

        self.free_tags   = list(range(self.tags))
        self.last_tag    = self.tags - 1
        self.serial      = 0
        self.offered     = None
        self.round_robin = 0
        self.held        = None
        self.lists       = {qp: deque() for qp in workload.qps}
        self.next_psn    = {}
        self.unretired   = []
        self.fences      = 0
        self.in_flight   = 0

        self.bank_queues  = [deque() for _ in range(banks)]
        self.link_writes  = [deque() for _ in range(banks)]
        self.cache        = OrderedDict()
        self.writebacks   = [deque(), deque()]
        self.walk         = None
        self.held_pick    = None
        self.engine_stall = False
        self.link_waiting = None
        self.buffer_free  = BUFFER_SLOTS
        self.retire_due   = deque()
        self.command_due  = deque()
        self.completions  = []
        self.completion_number = 0

        self.pending_acks = OrderedDict()
        self.ack_queue    = deque()

        self.acked_in_window  = 0
        self.bank_accesses    = 0
        self.window_accesses  = 0
        self.intake_stalls    = 0
        self.fence_stalls     = 0
        self.buffer_stalls    = 0
        self.link_waits       = 0
        self.context_misses   = 0
        self.context_stalls   = 0
        self.prefetches       = 0
        self.held_reads       = 0
        self.untaken_reads    = 0
        self.retired_total    = 0

        for qp in workload.qps:
            self.next_psn[qp] = self.requests.randrange(formats.PSN_MODULUS)
        if len(workload.qps) > 1:
            self.next_psn[workload.qps[0]] = formats.PSN_MODULUS - 1 - self.requests.randrange(256)

    # -----------------------------------------------------------------------
    # Transcript
    # -----------------------------------------------------------------------

    def emit(self, cycle, kind, word=None):
        if self.transcript is None:
            return
        digits = {"REQ": 64, "CPL": 32, "DMA": 64, "ACK": 32}
        if word is None:
            self.transcript.write(f"TX {cycle} {kind}\n")
        else:
            self.transcript.write(f"TX {cycle} {kind} {word:0{digits[kind]}x}\n")

    def emit_setup(self):
        self.emit(0, "RST")
        cycle = CONFIG_CYCLE
        packets = [(formats.CONTROL, 1)]
        packets += [(formats.QP_SETUP, formats.encode_setup(qp, 1, self.next_psn[qp]))
                    for qp in self.workload.qps]
        for register, data in packets:
            self.emit(cycle, "REQ", formats.encode_config(formats.CFG_WRITE, register, data))
            self.emit(cycle + 3, "ACK", formats.encode_response(formats.CFG_WRITE_RSP, register, 0))
            cycle += 4

    # -----------------------------------------------------------------------
    # Request source
    # -----------------------------------------------------------------------

    def offer(self):
        if self.offered is None:
            workload = self.workload
            if workload.order == "round robin":
                qp = workload.qps[self.round_robin % len(workload.qps)]
                self.round_robin += 1
            else:
                qp = self.requests.choice(workload.qps)
            draw = self.requests.random()
            if draw < workload.mix[0]:
                opcode = formats.WRITE
            elif draw < workload.mix[0] + workload.mix[1]:
                opcode = formats.FLUSH
            else:
                opcode = formats.ATOMIC_WRITE
            fence = int(self.requests.random() < workload.fence_rate)
            self.offered = (qp, opcode, fence)
        return self.offered

    def take_tag(self):
        if self.workload.tags == "random":
            return self.free_tags.pop(self.requests.randrange(len(self.free_tags)))
        index = bisect_left(self.free_tags, (self.last_tag + 1) % self.tags)
        if index == len(self.free_tags):
            index = 0
        self.last_tag = self.free_tags.pop(index)
        return self.last_tag

    # -----------------------------------------------------------------------
    # Retire engine
    # -----------------------------------------------------------------------

    def oldest_unretired(self):
        while self.unretired and self.unretired[0][1].retired:
            heapq.heappop(self.unretired)
        return self.unretired[0][0] if self.unretired else None

    def eligible(self, operation, now):
        if now < operation.accept + 2:
            return False
        if operation.fence and self.oldest_unretired() != operation.serial:
            return not operation.parked
        if operation.waiting_link:
            return operation.link_ready_at is not None and operation.link_ready_at < now
        if operation.opcode != formats.WRITE and not operation.commanded:
            return True
        return operation.done_at is not None and operation.done_at <= now

    def link_pending(self, operation, now):
        successor = operation.successor
        if successor is None or successor.retired:
            return False
        return operation.link_ready_at is None or operation.link_ready_at > now

    def oldest_head(self, now, other=None):
        best = None
        for queue in self.lists.values():
            if queue and queue[0] is not other and (best is None or queue[0].serial < best.serial):
                if self.eligible(queue[0], now):
                    best = queue[0]
        return best

    # The picker's offer beside a walk is held and read in every cycle in
    # which the walk sends its next read, unless it needs that bank or a bank
    # with a link write-back due. Its first such read gives its QP, and its
    # context is installed PREFETCH_CYCLES later, so that it is read without
    # a miss. Once the QP is known, the held pick is not read in a bank whose
    # queue is not empty. Where the walk ends at a successor that is not
    # ready, the read of that successor is still made, and a pick that may
    # not be read beside it waits a cycle.
    def write_back_due(self, bank, now):
        return bool(self.link_writes[bank]) and self.link_writes[bank][0] <= now

    def pick_bank_busy(self, bank, seen, now):
        if self.write_back_due(bank, now):
            return True
        return seen is not None and now - seen >= QP_KNOWN_CYCLES and bool(self.bank_queues[bank])

    def choose_read(self, now):
        walk = self.walk
        self.walk = None
        reads = []

        # walk along the list
        if walk is not None:
            successor = walk.successor
            if successor is not None and walk.link_ready_at is not None and walk.link_ready_at <= now:
                link_bank = successor.tag % self.banks
                reads.append(link_bank)
                if self.eligible(successor, now):
                    if self.held_pick is None:
                        offer = self.oldest_head(now, successor)
                        if offer is not None:
                            self.held_pick = [offer, None]
                    if self.held_pick is not None:
                        bank = self.held_pick[0].tag % self.banks
                        if bank != link_bank and not self.pick_bank_busy(bank, self.held_pick[1], now):
                            reads.append(bank)
                            self.held_reads += 1
                            if self.held_pick[1] is None:
                                self.held_pick[1] = now
                    return successor, False, reads
                self.untaken_reads += 1

        # held pick, else the oldest eligible head
        operation, seen = None, None
        if self.held_pick is not None:
            held, seen = self.held_pick
            if self.lists[held.qp] and self.lists[held.qp][0] is held and self.eligible(held, now):
                operation = held
        if operation is None:
            operation, seen = self.oldest_head(now), None
        if operation is None:
            self.held_pick = None
            return None, False, reads
        bank = operation.tag % self.banks
        if reads and (bank == reads[0] or self.pick_bank_busy(bank, seen, now)):
            self.held_pick = [operation, seen]
            return None, False, reads
        self.held_pick = None
        reads.append(bank)
        return operation, seen is not None and now - seen >= PREFETCH_CYCLES, reads

    def context_lookup(self, qp, prefetched=False):
        if qp in self.cache:
            self.cache.move_to_end(qp)
            return True, None
        if len(self.cache) >= CONTEXT_CACHE:
            victim = next(iter(self.cache))
            macro = formats.context_macro(victim)
            if len(self.writebacks[macro]) >= WRITEBACK_BUFFER:
                self.context_stalls += 1
                return False, None
            del self.cache[victim]
            self.writebacks[macro].append(victim)
        self.cache[qp] = True
        if prefetched:
            self.prefetches += 1
            return True, None
        self.context_misses += 1
        return True, formats.context_macro(qp)

    def read(self, now):
        if self.engine_stall:
            self.engine_stall = False
            return [], None
        operation, prefetched, reads = self.choose_read(now)
        if operation is None:
            return reads, None
        bank = operation.tag % self.banks
        others = [other for other in reads if other != bank]
        waits_for_link = (operation.opcode == formats.WRITE or operation.commanded) \
            and self.link_pending(operation, now)
        if waits_for_link and self.link_waiting is not None:
            return others, None
        granted, macro = self.context_lookup(operation.qp, prefetched)
        if not granted:
            return others, None
        if macro is not None:
            self.engine_stall = True

        # park and link wait spend the read without retiring
        if operation.fence and self.oldest_unretired() != operation.serial:
            operation.parked = True
            return reads, macro
        if waits_for_link:
            operation.waiting_link = True
            self.link_waiting = operation
            self.link_waits += 1
            return reads, macro
        if operation is self.link_waiting:
            self.link_waiting = None
        operation.waiting_link = False

        # A FLUSH or ATOMIC WRITE is read once to build its command and once
        # more to retire it after the command's completion.
        if operation.opcode != formats.WRITE and not operation.commanded:
            operation.commanded = True
            self.command_due.append((now + READ_TO_COMMAND, operation))
        else:
            operation.retired = True
            self.lists[operation.qp].popleft()
            if operation.fence:
                self.fences -= 1
            if operation.opcode != formats.WRITE:
                self.buffer_free += 1
            self.retire_due.append((now + READ_TO_RETIRE, operation))
            self.walk = operation
        return reads, macro

    # -----------------------------------------------------------------------
    # Intake
    # -----------------------------------------------------------------------

    def release_needs(self, operation):
        needs = [operation.tag % self.banks]
        if operation.needs_link:
            needs.append(operation.predecessor.tag % self.banks)
        return needs

    def can_release(self, operation):
        needs = self.release_needs(operation)
        return all(len(self.bank_queues[bank]) + needs.count(bank) <= BANK_QUEUE for bank in needs)

    def release(self, operation):
        self.bank_queues[operation.tag % self.banks].append(("write", operation))
        if operation.needs_link:
            predecessor = operation.predecessor
            self.bank_queues[predecessor.tag % self.banks].append(("link", predecessor))

    def intake(self, now, offering):
        held = self.held
        if held is not None and not self.can_release(held):
            self.intake_stalls += 1
            return

        accepted = None
        if offering and self.free_tags:
            qp, opcode, fence_bit = self.offer()
            if fence_bit and self.fences >= FENCES_HELD:
                self.fence_stalls += 1
            elif opcode != formats.WRITE and self.buffer_free == 0:
                self.buffer_stalls += 1
            else:
                accepted = self.accept(now, qp, opcode, fence_bit)

        if held is not None:
            if accepted is not None and accepted.predecessor is held:
                held.link_ready_at = now
                accepted.needs_link = False
            self.release(held)
        self.held = accepted

    def accept(self, now, qp, opcode, fence_bit):
        self.offered = None
        tag = self.take_tag()
        psn = self.next_psn[qp]
        self.next_psn[qp] = formats.next_psn(psn)
        operation = Operation(self.serial, tag, qp, opcode, fence_bit, psn, now)
        self.serial += 1
        if opcode != formats.WRITE:
            self.buffer_free -= 1
            operation.address = self.requests.getrandbits(64)
            operation.operand = self.requests.getrandbits(64)

        queue = self.lists[qp]
        if queue:
            operation.predecessor = queue[-1]
            operation.needs_link = True
            queue[-1].successor = operation
        queue.append(operation)
        heapq.heappush(self.unretired, (operation.serial, operation))
        self.in_flight += 1
        if operation.fence:
            self.fences += 1

        if opcode == formats.WRITE:
            self.schedule_completion(now, operation)
        self.emit(now + TRAFFIC_CYCLE, "REQ", formats.encode_request(
            opcode, tag, qp, psn, fence_bit, operation.address, operation.operand))
        return operation

    def schedule_completion(self, now, operation):
        low, high = self.workload.latency
        due = now + self.delays.randint(low, high)
        self.completion_number += 1
        heapq.heappush(self.completions, (due, self.completion_number, operation))

    # -----------------------------------------------------------------------
    # Banks and context macros
    # -----------------------------------------------------------------------

    def arbitrate(self, now, read_banks, read_macro):
        for bank in range(self.banks):
            if bank in read_banks:
                self.bank_accesses += 1
                continue
            if self.link_writes[bank] and self.link_writes[bank][0] <= now:
                self.link_writes[bank].popleft()
                self.bank_accesses += 1
                continue
            if self.bank_queues[bank]:
                kind, operation = self.bank_queues[bank].popleft()
                self.bank_accesses += 1
                if kind == "link":
                    self.link_writes[bank].append(now + 1)
                    operation.link_ready_at = now + 1
        for macro in (0, 1):
            if macro != read_macro and self.writebacks[macro]:
                self.writebacks[macro].popleft()

    # -----------------------------------------------------------------------
    # Completions, commands and ACKs
    # -----------------------------------------------------------------------

    def complete(self, now):
        if self.completions and self.completions[0][0] <= now:
            _, _, operation = heapq.heappop(self.completions)
            operation.done_at = now + COMPLETION_TO_READ
            self.emit(now + TRAFFIC_CYCLE, "CPL",
                      formats.encode_completion(operation.tag, operation.opcode))

    def command(self, now):
        if self.command_due and self.command_due[0][0] <= now:
            _, operation = self.command_due.popleft()
            kind = 1 if operation.opcode == formats.FLUSH else 2
            self.emit(now + TRAFFIC_CYCLE, "DMA", formats.encode_command(
                kind, operation.tag, operation.qp, operation.psn,
                operation.address, operation.operand))
            self.schedule_completion(now, operation)

    def coalesce(self, now):
        while self.retire_due and self.retire_due[0][0] <= now:
            _, operation = self.retire_due.popleft()
            self.retired_total += 1
            pending = self.pending_acks
            if operation.qp not in pending and len(pending) >= ACK_TABLE:
                self.send_ack(next(iter(pending)))
            entry = pending.setdefault(operation.qp, (now, []))
            entry[1].append(operation)
            if len(entry[1]) >= COALESCE_LIMIT or operation.opcode != formats.WRITE:
                self.send_ack(operation.qp)
        for qp, (start, _) in list(self.pending_acks.items()):
            if start + ACK_TIMEOUT > now:
                break
            self.send_ack(qp)

    def send_ack(self, qp):
        _, operations = self.pending_acks.pop(qp)
        self.ack_queue.append(operations)

    def acknowledge(self, now, in_window):
        if not self.ack_queue:
            return
        operations = self.ack_queue.popleft()
        if in_window:
            self.acked_in_window += len(operations)
        self.emit(now + TRAFFIC_CYCLE, "ACK", formats.encode_descriptor(
            formats.ACK, 0, 0, operations[0].qp, operations[0].psn, operations[-1].psn))
        for operation in operations:
            insort(self.free_tags, operation.tag)
            self.in_flight -= 1

    # -----------------------------------------------------------------------
    # Cycle loop
    # -----------------------------------------------------------------------

    def busy(self):
        return (self.in_flight or self.held is not None or self.pending_acks
                or self.ack_queue or self.completions or self.command_due)

    def run(self):
        workload = self.workload
        start, end = workload.warmup, workload.warmup + workload.window
        now = 0
        while now < end or self.busy():
            if now == start:
                accesses_before = self.bank_accesses
            if now == end:
                self.window_accesses = self.bank_accesses - accesses_before
            self.complete(now)
            read_banks, read_macro = self.read(now)
            self.arbitrate(now, read_banks, read_macro)
            self.intake(now, offering=now < end)
            self.coalesce(now)
            self.acknowledge(now, start <= now < end)
            self.command(now)
            now += 1
        self.cycle = now
        return self.acked_in_window * 1000 // workload.window


def simulate(name, banks, seed, transcript=None):
    block = Block(WORKLOADS[name], banks, seed, transcript)
    if transcript is not None:
        block.emit_setup()
    figure = block.run()
    if transcript is not None:
        cycle = block.cycle + TRAFFIC_CYCLE + 4
        block.emit(cycle, "REQ", formats.encode_config(formats.CFG_READ, formats.RETIRED))
        block.emit(cycle + 3, "ACK", formats.encode_response(
            formats.CFG_READ_RSP, formats.RETIRED, 0, block.retired_total))
    return figure, block


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Retire throughput of the ROB at several bank counts.")
    parser.add_argument("--banks", type=int, nargs="+", default=[6, 8, 10])
    parser.add_argument("--workloads", nargs="+", default=list(WORKLOADS), choices=list(WORKLOADS))
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5])
    parser.add_argument("--transcript", help="write the bench transcript of one run to this file")
    parser.add_argument("--detail", action="store_true", help="print occupancy of every run")
    arguments = parser.parse_args()

    if arguments.transcript:
        if len(arguments.banks) != 1 or len(arguments.workloads) != 1 or len(arguments.seeds) != 1:
            parser.error("--transcript needs one bank count, one workload and one seed")
        with open(arguments.transcript, "w") as handle:
            figure, _ = simulate(arguments.workloads[0], arguments.banks[0],
                                 arguments.seeds[0], handle)
        print(f"{arguments.workloads[0]} BANKS={arguments.banks[0]}"
              f" seed {arguments.seeds[0]}: {figure} retired per 1,000 cycles")
        return 0

    print("Retired operations per 1,000 cycles, lowest and mean over seeds "
          + ", ".join(str(seed) for seed in arguments.seeds))
    print()
    header = f"{'workload':<16}" + "".join(f"{f'BANKS={banks}':>16}" for banks in arguments.banks)
    print(header)
    print("-" * len(header))
    for name in arguments.workloads:
        cells = []
        for banks in arguments.banks:
            figures = []
            for seed in arguments.seeds:
                figure, block = simulate(name, banks, seed)
                figures.append(figure)
                if arguments.detail:
                    occupancy = 100 * block.window_accesses / (banks * WORKLOADS[name].window)
                    print(f"  {name} BANKS={banks} seed {seed}: {figure},"
                          f" bank occupancy {occupancy:.0f}%,"
                          f" bank queue stalls {block.intake_stalls},"
                          f" fence stalls {block.fence_stalls},"
                          f" buffer stalls {block.buffer_stalls},"
                          f" link waits {block.link_waits},"
                          f" context misses {block.context_misses},"
                          f" prefetches {block.prefetches},"
                          f" held pick reads {block.held_reads},"
                          f" untaken reads {block.untaken_reads},"
                          f" context stalls {block.context_stalls}")
            cells.append(f"{min(figures)} / {sum(figures) / len(figures):.0f}")
        print(f"{name:<16}" + "".join(f"{cell:>16}" for cell in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
