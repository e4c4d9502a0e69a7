# ---------------------------------------------------------------------------
# ref_model.py    transaction-level reference model of rdma_retire
# ---------------------------------------------------------------------------

import copy
from collections import deque
from dataclasses import dataclass

# ---------------------------------------------------------------------------
# Sizes and codes
# ---------------------------------------------------------------------------

ROWS            = 256
QPS             = 512
PSN_MODULUS     = 1 << 24
COALESCE_LIMIT  = 16
FENCES_HELD     = 3
INIT_CYCLES     = 256
ECC_RECORDS     = 16
ECC_COUNTER_MAX = 0xFFFF

# Cycles by which a ROB write may trail its descriptor (hold register, bank
# queue), and by which an output may trail the internal event behind it.
WRITE_SLACK     = 8
OUTPUT_SLACK    = 8

WRITE, FLUSH, ATOMIC_WRITE, CFG_WRITE, CFG_READ = 0, 1, 2, 8, 9
OPERATIONS   = (WRITE, FLUSH, ATOMIC_WRITE)
OPCODE_NAMES = {WRITE: "WRITE", FLUSH: "FLUSH", ATOMIC_WRITE: "ATOMIC WRITE"}

ACK, NAK, DRAINED, REJECT, CPL_ERROR, FATAL = 0, 1, 2, 3, 4, 5
CFG_WRITE_RSP, CFG_READ_RSP                = 8, 9
TYPE_NAMES = {ACK: "ACK", NAK: "NAK", DRAINED: "DRAINED", REJECT: "REJECT",
              CPL_ERROR: "CPL_ERROR", FATAL: "FATAL",
              CFG_WRITE_RSP: "CFG_WRITE_RSP", CFG_READ_RSP: "CFG_READ_RSP"}

REJECT_DISABLED, REJECT_QP, REJECT_BUSY = 1, 2, 3
REJECT_RANGE, REJECT_OPCODE, REJECT_FATAL = 4, 5, 6
CPL_RANGE, CPL_NOT_BUSY, CPL_UNEXPECTED = 1, 2, 3
NAK_CONTEXT, NAK_BUFFER, NAK_SEQUENCE = 1, 2, 3
STATUS_DONE, STATUS_BUSY, STATUS_NO_REGISTER = 0, 1, 2

CONTROL, STATUS, COALESCE, QP_SETUP, INJECT = 0x0, 0x1, 0x2, 0x3, 0x4
RETIRED, REJECTED, CPL_ERRORS, CPL_DISCARDED = 0x8, 0x9, 0xA, 0xB
ECC_CORRECTED, ECC_UNCORRECTABLE, ECC_LOST = 0xC, 0xD, 0xE
ECC_RECORD_BASE = 0x10

CONTROL_MASK  = 0x1
COALESCE_MASK = 0x1F | (0xFFFFFFFF << 32)
INJECT_MASK   = 0xF | (0x3 << 4) | (0x3F << 8) | (1 << 14)
ADDRESS_MASK  = ((1 << 52) - 1) & ~0x7

ROB_MEMORIES     = 12
CONTEXT_MEMORIES = (12, 13)
BUFFER_MEMORIES  = (14, 15)

# ---------------------------------------------------------------------------
# Field access and formats
# ---------------------------------------------------------------------------


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def put(value, high, low):
    if not 0 <= value < 1 << (high - low + 1):
        raise ValueError(f"{value:#x} does not fit bits {high}:{low}")
    return value << low


@dataclass
class Request:
    opcode:   int
    fence:    int
    tag:      int
    qp:       int
    psn:      int
    address:  int
    operand:  int
    register: int
    data:     int


def decode_request(word):
    return Request(opcode=field(word, 3, 0), fence=field(word, 4, 4),
                   tag=field(word, 19, 8), qp=field(word, 40, 32),
                   psn=field(word, 87, 64), address=field(word, 159, 96),
                   operand=field(word, 223, 160), register=field(word, 47, 32),
                   data=field(word, 127, 64))


def encode_request(opcode, tag=0, qp=0, psn=0, fence=0, address=0, operand=0):
    return (put(opcode, 3, 0) | put(fence, 4, 4) | put(tag, 19, 8)
            | put(qp, 40, 32) | put(psn, 87, 64) | put(address, 159, 96)
            | put(operand, 223, 160))


def encode_config(opcode, register, data=0):
    return put(opcode, 3, 0) | put(register, 47, 32) | put(data, 127, 64)


def encode_completion(tag, kind=0):
    return put(kind, 1, 0) | put(tag, 15, 4)


def encode_command(kind, tag, qp, psn, address, operand):
    return (put(kind, 3, 0) | put(tag, 15, 4) | put(qp, 24, 16)
            | put(psn, 55, 32) | put(address & ADDRESS_MASK, 127, 64)
            | put(operand, 191, 128))


def encode_descriptor(kind, syndrome=0, tag=0, qp=0, first=0, last=0):
    return (put(kind, 3, 0) | put(syndrome, 7, 4) | put(tag, 19, 8)
            | put(qp, 40, 32) | put(first, 87, 64) | put(last, 111, 88))


def encode_response(kind, register, status, data=0):
    return (put(kind, 3, 0) | put(register, 47, 32) | put(status, 49, 48)
            | put(data, 127, 64))


def encode_setup(qp, enable, start_psn):
    return put(qp, 8, 0) | put(enable, 16, 16) | put(start_psn, 63, 40)


def encode_inject(memory, mode, bit, codeword=0):
    return put(memory, 3, 0) | put(mode, 5, 4) | put(bit, 13, 8) | put(codeword, 14, 14)


def context_macro(qp):
    return bin(qp).count("1") & 1


def effective_limit(coalesce):
    return max(1, min(COALESCE_LIMIT, field(coalesce, 4, 0)))


def psn_count(first, last):
    return (last - first) % PSN_MODULUS + 1


def next_psn(psn):
    return (psn + 1) % PSN_MODULUS


class Mismatch(Exception):
    pass


# ---------------------------------------------------------------------------
# State records
# ---------------------------------------------------------------------------


class Context:
    # One incarnation of a QP's retire state, replaced by every QP set-up.
    def __init__(self, start_psn):
        self.next_psn = start_psn
        self.draining = False


class Operation:
    def __init__(self, serial, request, context, cycle):
        self.serial        = serial
        self.tag           = request.tag
        self.qp            = request.qp
        self.psn           = request.psn
        self.opcode        = request.opcode
        self.fence         = bool(request.fence)
        self.address       = request.address & ADDRESS_MASK
        self.operand       = request.operand
        self.context       = context
        self.accept_cycle  = cycle
        self.done_cycle    = None
        self.command_cycle = None
        self.left_cycle    = None
        self.cover_cycle   = None
        self.in_sequence   = None
        self.sequence_nak  = False
        self.buffer_fault  = 0
        self.poisoned      = False

    def __str__(self):
        return (f"{OPCODE_NAMES[self.opcode]} tag {self.tag} of QP {self.qp}"
                f" PSN {self.psn:#08x}")


class QueuePair:
    def __init__(self):
        self.enabled      = False
        self.context      = Context(0)
        self.uncovered    = deque()
        self.expected_nak = None


class Injection:
    def __init__(self, memory, mode, codeword, cycle):
        self.memory      = memory
        self.mode        = mode
        self.codeword    = codeword
        self.cycle       = cycle
        self.resolved    = False
        self.first_write = None
        self.candidates  = []
        self.operation   = None


class ConfigAccess:
    def __init__(self, cycle, opcode, register, data):
        self.cycle    = cycle
        self.opcode   = opcode
        self.register = register
        self.data     = data
        self.status   = STATUS_DONE
        self.setup    = []
        self.snapshot = {}


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------


class RetireModel:
    """Transaction-level model of the block.

    Inputs are applied in transfer order. Retirement is not visible at the
    ports, so an operation is taken as retired when an output needs it to be,
    and the model checks that it could have retired by then. Where the
    outcome of an input depends on internal timing (fatal error, a QP that
    an ECC error disables, a set-up that races an ACK, a CONTROL write that
    races a completion), the call returns one model per possible outcome and
    later outputs decide between them.
    """

    def __init__(self, banks=8):
        if not 6 <= banks <= 10:
            raise ValueError("BANKS must be 6 to 10")
        self.banks = banks
        self.tags = ROWS * banks
        self.reset(0)

    # -----------------------------------------------------------------------
    # Resets
    # -----------------------------------------------------------------------

    def reset(self, cycle):
        self.control           = 0
        self.completion_enable = 0
        self.pending_control   = deque()
        self.coalesce          = 16 | (2000 << 32)
        self.limit_history     = [(cycle, 16)]
        self.inject            = 0
        self.injections        = []
        self.fatal             = False
        self.fatal_cycle       = None
        self.expected_fatal    = None
        self.qps               = [QueuePair() for _ in range(QPS)]
        self.tag_owner         = {}
        self.in_flight         = {}
        self.serial            = 0
        self.left              = 0
        self.cover_cycles      = []
        self.rejected          = 0
        self.cpl_errors        = []
        self.cpl_discarded     = []
        self.uncorrectable     = 0
        self.expected_rejects  = deque()
        self.expected_errors   = deque()
        self.expected_config   = deque()
        self.cover_deadlines   = []
        self.config_number     = 0

    def time_reset(self, cycle):
        # The time base only moves ACK boundaries, which are not checked.
        pass

    # -----------------------------------------------------------------------
    # Requests
    # -----------------------------------------------------------------------

    def request(self, cycle, word):
        self._deadlines(cycle)
        request = decode_request(word)
        if request.opcode in (CFG_WRITE, CFG_READ):
            return self._config(cycle, request)
        syndrome = self._refusal(cycle, request)
        if syndrome:
            self.rejected += 1
            self.expected_rejects.append(
                (cycle, encode_descriptor(REJECT, syndrome, request.tag,
                                          request.qp, request.psn)))
        else:
            self._accept(cycle, request)
        return [self]

    def _refusal(self, cycle, request):
        if self.fatal:
            return REJECT_FATAL
        if not self.control & CONTROL_MASK:
            return REJECT_DISABLED
        if request.opcode not in OPERATIONS:
            return REJECT_OPCODE
        if request.tag >= self.tags:
            return REJECT_RANGE
        if self._busy(request.tag, cycle):
            return REJECT_BUSY
        if not self.qps[request.qp].enabled:
            return REJECT_QP
        return 0

    def _busy(self, tag, cycle):
        operation = self.tag_owner.get(tag)
        if operation is None or operation.accept_cycle >= cycle:
            return False
        return operation.cover_cycle is None or operation.cover_cycle >= cycle

    def _accept(self, cycle, request):
        pair = self.qps[request.qp]
        operation = Operation(self.serial, request, pair.context, cycle)
        self.serial += 1

        # fence limit
        if operation.fence:
            possible = self._possible_leavers(cycle)
            waiting = [x for x in self.in_flight.values()
                       if x.fence and x.serial not in possible]
            if len(waiting) >= FENCES_HELD:
                raise Mismatch(f"{operation} accepted while {len(waiting)} "
                               "fenced operations were outstanding")

        pair.uncovered.append(operation)
        self.in_flight[operation.serial] = operation
        self.tag_owner[operation.tag] = operation
        self._note_writes(operation, pair)

    def _note_writes(self, operation, pair):
        bank = operation.tag % self.banks
        predecessor = pair.uncovered[-2] if len(pair.uncovered) > 1 else None
        for injection in self.injections:
            if injection.resolved:
                continue

            # ROB entries that may take the next write of the bank
            if injection.memory < ROB_MEMORIES:
                start = injection.cycle - WRITE_SLACK
                end = (injection.first_write + WRITE_SLACK
                       if injection.first_write is not None else None)
                if operation.accept_cycle >= start and (end is None or operation.accept_cycle <= end):
                    if bank == injection.memory:
                        injection.candidates.append(operation.serial)
                        if injection.first_write is None and operation.accept_cycle >= injection.cycle:
                            injection.first_write = operation.accept_cycle
                    if (predecessor is not None and predecessor.left_cycle is None
                            and predecessor.tag % self.banks == injection.memory):
                        injection.candidates.append(predecessor.serial)

            # atomic-buffer words are written at intake in arrival order
            if (injection.memory in BUFFER_MEMORIES and injection.operation is None
                    and operation.opcode != WRITE):
                injection.operation = operation.serial
                operation.buffer_fault = injection.mode
                if injection.mode == 1:
                    injection.resolved = True

    # -----------------------------------------------------------------------
    # Configuration packets
    # -----------------------------------------------------------------------

    def _config(self, cycle, request):
        access = ConfigAccess(cycle, request.opcode, request.register, request.data)
        if request.opcode == CFG_READ:
            self._snapshot(access)
            self.expected_config.append(access)
            return [self]
        register, data = request.register, request.data
        if register == QP_SETUP:
            return self._setup(access)
        if register == CONTROL:
            self.control = data & CONTROL_MASK
            self.config_number += 1
            access.snapshot["number"] = self.config_number
            self.pending_control.append((self.config_number, self.control))
        elif register == COALESCE:
            self.coalesce = data & COALESCE_MASK
            self.limit_history.append((cycle, effective_limit(self.coalesce)))
        elif register == INJECT:
            self.inject = data & INJECT_MASK
            self._arm(cycle)
        elif self._record_index(register) is None:
            access.status = STATUS_NO_REGISTER
        self.expected_config.append(access)
        return [self]

    def _record_index(self, register):
        if ECC_RECORD_BASE <= register < ECC_RECORD_BASE + 2 * ECC_RECORDS and register % 2 == 0:
            return (register - ECC_RECORD_BASE) // 2
        return None

    def _arm(self, cycle):
        memory = field(self.inject, 3, 0)
        mode = field(self.inject, 5, 4)
        for injection in self.injections:
            if injection.memory in BUFFER_MEMORIES and injection.operation is None:
                injection.resolved = True
        known = memory < min(self.banks, ROB_MEMORIES) or memory in CONTEXT_MEMORIES + BUFFER_MEMORIES
        if mode not in (1, 2) or not known:
            return
        injection = Injection(memory, mode, field(self.inject, 14, 14), cycle)
        self.injections.append(injection)

        # writes of recent descriptors may still be on their way to the bank
        if memory < ROB_MEMORIES:
            for pair in self.qps:
                previous = None
                for operation in pair.uncovered:
                    recent = operation.accept_cycle >= cycle - WRITE_SLACK
                    if recent and operation.tag % self.banks == memory:
                        injection.candidates.append(operation.serial)
                    if (recent and previous is not None and previous.left_cycle is None
                            and previous.tag % self.banks == memory):
                        injection.candidates.append(previous.serial)
                    previous = operation

    def _setup(self, access):
        qp = field(access.data, 8, 0)
        enable = field(access.data, 16, 16)
        start = field(access.data, 63, 40)
        alternatives = []

        # refused while anything of the QP is in flight
        if self.qps[qp].uncovered:
            refused = copy.deepcopy(self)
            refused_access = copy.copy(access)
            refused_access.status = STATUS_BUSY
            refused.expected_config.append(refused_access)
            alternatives.append(refused)

        pair = self.qps[qp]
        access.setup = [x for x in pair.uncovered]
        pair.enabled = bool(enable)
        pair.context = Context(start)
        pair.expected_nak = None
        self.expected_config.append(access)
        alternatives.append(self)
        return alternatives

    def _snapshot(self, access):
        access.snapshot = {
            "fatal":          self.fatal,
            "rejected":       self.rejected,
            "cpl_errors":     len(self.cpl_errors),
            "cpl_discarded":  len(self.cpl_discarded),
            "uncorrectable":  self.uncorrectable,
            "fences":         [x for x in self.in_flight.values() if x.fence]
                              + [x for p in self.qps for x in p.uncovered
                                 if x.fence and x.left_cycle is not None],
            "control":        self.control,
            "coalesce":       self.coalesce,
            "inject":         self.inject,
            "injections":     len(self.injections),
        }

    # -----------------------------------------------------------------------
    # Completions
    # -----------------------------------------------------------------------

    def completion(self, cycle, word):
        self._deadlines(cycle)
        while self.pending_control and self.pending_control[0][1] == self.completion_enable:
            self.pending_control.popleft()
        alternatives = []
        for applied in range(1, len(self.pending_control) + 1):
            branch = copy.deepcopy(self)
            branch._apply_control(applied)
            branch._complete(cycle, word)
            alternatives.append(branch)
        self._complete(cycle, word)
        alternatives.append(self)
        return alternatives

    def _apply_control(self, count):
        for _ in range(count):
            _, value = self.pending_control.popleft()
            self.completion_enable = value

    def _complete(self, cycle, word):
        tag = field(word, 15, 4)
        if self.fatal or not self.completion_enable & CONTROL_MASK:
            self.cpl_discarded.append(cycle)
            return
        syndrome = 0
        operation = self.tag_owner.get(tag)
        if tag >= self.tags:
            syndrome = CPL_RANGE
        elif not self._busy(tag, cycle):
            syndrome = CPL_NOT_BUSY
        elif operation.done_cycle is not None:
            syndrome = CPL_UNEXPECTED
        elif operation.opcode != WRITE and (operation.command_cycle is None
                                            or operation.command_cycle >= cycle):
            syndrome = CPL_UNEXPECTED
        if syndrome:
            self.cpl_errors.append(cycle)
            self.expected_errors.append((cycle, encode_descriptor(CPL_ERROR, syndrome, tag)))
        else:
            operation.done_cycle = cycle

    # -----------------------------------------------------------------------
    # Outcomes that depend on internal timing
    # -----------------------------------------------------------------------

    def alternatives(self, cycle, qp=None):
        """Models for every internal error event that may precede an input."""
        branches = [self]
        if not self.fatal and self.expected_fatal is None:
            for index, injection in enumerate(self.injections):
                if injection.resolved or injection.mode != 2 or injection.memory >= ROB_MEMORIES:
                    continue
                for serial in dict.fromkeys(injection.candidates):
                    operation = self.in_flight.get(serial)
                    if operation is not None and self._at_retire_point(operation, cycle):
                        branch = copy.deepcopy(self)
                        branch._enter_fatal(branch.in_flight[serial], cycle)
                        branch.injections[index].resolved = True
                        branch.expected_fatal = operation.tag
                        branches.append(branch)

        if qp is None or not self.qps[qp].enabled:
            return branches
        if not any(not x.resolved and x.mode == 2 and x.memory >= ROB_MEMORIES for x in self.injections):
            return branches
        head = next((x for x in self.qps[qp].uncovered if x.left_cycle is None), None)
        if head is None:
            return branches
        for injection in self.injections:
            if injection.resolved or injection.mode != 2:
                continue
            if injection.memory in CONTEXT_MEMORIES:
                hit = context_macro(qp) == injection.memory - 8 and injection.cycle < cycle
                syndrome = NAK_CONTEXT
            elif injection.memory in BUFFER_MEMORIES:
                hit = injection.operation == head.serial
                syndrome = NAK_BUFFER
            else:
                continue
            if hit and self._at_retire_point(head, cycle):
                branch = copy.deepcopy(self)
                branch.qps[qp].enabled = False
                branch.qps[qp].expected_nak = syndrome
                branches.append(branch)
        return branches

    def _at_retire_point(self, operation, now):
        for earlier in self._required(operation)[:-1]:
            if self._leave_problem(earlier, now):
                return False
        if operation.opcode == WRITE or operation.command_cycle is not None:
            return operation.done_cycle is not None and operation.done_cycle < now
        return True

    def _enter_fatal(self, operation, cycle):
        for earlier in self._required(operation)[:-1]:
            self._leave(earlier, cycle)
        operation.poisoned = True
        self.fatal = True
        self.fatal_cycle = cycle

    def _may_be_disabled(self, qp):
        if self.qps[qp].expected_nak is not None:
            return True
        for injection in self.injections:
            if injection.resolved or injection.mode != 2:
                continue
            if injection.memory in CONTEXT_MEMORIES and context_macro(qp) == injection.memory - 8:
                return True
            if injection.memory in BUFFER_MEMORIES and injection.operation is not None:
                owner = self.in_flight.get(injection.operation)
                if owner is not None and owner.qp == qp:
                    return True
        return False

    # -----------------------------------------------------------------------
    # Retirement
    # -----------------------------------------------------------------------

    def _required(self, operation):
        """Operations that must leave before this one, and itself, in arrival order."""
        needed = {}
        work = [operation]
        while work:
            current = work.pop()
            if current.left_cycle is not None or current.serial in needed:
                continue
            needed[current.serial] = current
            for earlier in self.qps[current.qp].uncovered:
                if earlier is current:
                    break
                if earlier.left_cycle is None:
                    work.append(earlier)
            if current.fence and not current.context.draining:
                for earlier in self.in_flight.values():
                    if earlier.serial >= current.serial:
                        break
                    work.append(earlier)
        return [needed[serial] for serial in sorted(needed)]

    def _leave_problem(self, operation, now):
        if operation.poisoned:
            return "its ROB word is uncorrectable"
        limit = self.fatal_cycle if self.fatal else now
        complete = operation.done_cycle is not None and operation.done_cycle < limit
        if operation.context.draining or self._may_be_disabled(operation.qp):
            if operation.opcode != WRITE and operation.command_cycle is None:
                return None
        if not complete:
            return "its completion had not arrived"
        return None

    def _leave(self, operation, cycle):
        operation.left_cycle = cycle
        del self.in_flight[operation.serial]
        self.left += 1

    def _leave_through(self, operation, cycle, why):
        for current in self._required(operation):
            problem = self._leave_problem(current, cycle)
            if problem:
                raise Mismatch(f"{why} needs {current} to have left, but {problem}")
            self._leave(current, cycle)

    def _possible_leavers(self, now):
        blocked = set()
        earlier_free = True
        possible = set()
        for operation in self.in_flight.values():
            free = operation.qp not in blocked and self._leave_problem(operation, now) is None
            if operation.fence and not operation.context.draining and not earlier_free:
                free = False
            if free:
                possible.add(operation.serial)
            else:
                blocked.add(operation.qp)
                earlier_free = False
        return possible

    # -----------------------------------------------------------------------
    # DMA commands
    # -----------------------------------------------------------------------

    def command(self, cycle, word):
        self._deadlines(cycle)
        tag = field(word, 15, 4)
        operation = self.tag_owner.get(tag)
        if operation is None or not self._busy(tag, cycle):
            raise Mismatch(f"DMA command for tag {tag}, which is not in flight")
        if operation.opcode == WRITE:
            raise Mismatch(f"DMA command for {operation}")
        if operation.command_cycle is not None:
            raise Mismatch(f"second DMA command for {operation}")
        if self.fatal:
            raise Mismatch(f"DMA command for {operation} in the fatal state")
        if operation.context.draining or self.qps[operation.qp].expected_nak is not None:
            raise Mismatch(f"DMA command for {operation} of a disabled QP")
        if operation.buffer_fault == 2:
            raise Mismatch(f"DMA command for {operation} after an uncorrectable atomic-buffer word")

        kind = 1 if operation.opcode == FLUSH else 2
        expected = encode_command(kind, operation.tag, operation.qp, operation.psn,
                                  operation.address, operation.operand)
        if word != expected:
            raise Mismatch(f"DMA command for {operation} reads {word:064x},"
                           f" expected {expected:064x}")

        for earlier in self._required(operation)[:-1]:
            problem = self._leave_problem(earlier, cycle)
            if problem:
                raise Mismatch(f"DMA command for {operation} before {earlier}"
                               f" could retire: {problem}")
            self._leave(earlier, cycle)
        operation.command_cycle = cycle

    # -----------------------------------------------------------------------
    # ACK stream
    # -----------------------------------------------------------------------

    def descriptor(self, cycle, word):
        self._deadlines(cycle)
        kind = field(word, 3, 0)
        if kind == ACK:
            self._ack(cycle, word)
        elif kind == NAK:
            self._nak(cycle, word)
        elif kind == DRAINED:
            self._drained(cycle, word)
        elif kind == REJECT:
            self._expected(self.expected_rejects, cycle, word, "REJECT")
        elif kind == CPL_ERROR:
            self._expected(self.expected_errors, cycle, word, "CPL_ERROR")
        elif kind == FATAL:
            self._fatal(cycle, word)
        elif kind in (CFG_WRITE_RSP, CFG_READ_RSP):
            self._response(cycle, word)
        else:
            raise Mismatch(f"descriptor of unknown type {kind}")

    def _expected(self, queue, cycle, word, name):
        if not queue:
            raise Mismatch(f"{name} {word:032x} that no input called for")
        origin, expected = queue.popleft()
        if word != expected:
            raise Mismatch(f"{name} {word:032x}, expected {expected:032x}"
                           f" for the input of cycle {origin}")

    def _run(self, cycle, word, name):
        qp = field(word, 40, 32)
        first = field(word, 87, 64)
        last = field(word, 111, 88)
        count = psn_count(first, last)
        if word != encode_descriptor(field(word, 3, 0), 0, 0, qp, first, last):
            raise Mismatch(f"{name} {word:032x} has a reserved field set")
        queue = self.qps[qp].uncovered
        if count > COALESCE_LIMIT:
            raise Mismatch(f"{name} of QP {qp} covers {count} PSNs")
        if count > len(queue):
            raise Mismatch(f"{name} of QP {qp} covers {count} PSNs from {first:#08x},"
                           f" only {len(queue)} in flight")
        run = [queue[i] for i in range(count)]
        if run[0].psn != first:
            raise Mismatch(f"{name} of QP {qp} starts at PSN {first:#08x},"
                           f" the oldest one in flight is {run[0]}")
        for earlier, later in zip(run, run[1:]):
            if later.psn != next_psn(earlier.psn):
                raise Mismatch(f"{name} of QP {qp} merges {earlier} and {later}")
        for operation in run[:-1]:
            if operation.opcode != WRITE:
                raise Mismatch(f"{name} of QP {qp} merges PSNs after {operation}")
        limit = max(value for start, value in self._limits_since(run[0].accept_cycle))
        if count > limit:
            raise Mismatch(f"{name} of QP {qp} covers {count} PSNs with the limit at {limit}")
        return run

    def _limits_since(self, start):
        history = self.limit_history
        for index, (cycle, value) in enumerate(history):
            following = history[index + 1][0] if index + 1 < len(history) else None
            if following is None or following > start:
                yield cycle, value

    def _cover(self, run, cycle):
        queue = self.qps[run[0].qp].uncovered
        for operation in run:
            queue.popleft()
            operation.cover_cycle = cycle
            self.cover_cycles.append(cycle)

    def _ack(self, cycle, word):
        run = self._run(cycle, word, "ACK")
        for index, operation in enumerate(run):
            if operation.context.draining:
                raise Mismatch(f"ACK covers {operation} after its QP was disabled")
            if operation.left_cycle is None:
                self._leave_through(operation, cycle, f"ACK of {operation}")
            if operation.done_cycle is None or operation.done_cycle >= cycle:
                raise Mismatch(f"ACK covers {operation} before its completion")
            self._sequence(operation)
            if not operation.in_sequence and not (index == 0 and operation.sequence_nak):
                raise Mismatch(f"ACK covers {operation}, out of sequence, without a NAK first")
        self._cover(run, cycle)

    def _sequence(self, operation):
        if operation.in_sequence is None:
            operation.in_sequence = operation.psn == operation.context.next_psn
            operation.context.next_psn = next_psn(operation.psn)

    def _drained(self, cycle, word):
        run = self._run(cycle, word, "DRAINED")
        for operation in run:
            if not operation.context.draining:
                raise Mismatch(f"DRAINED covers {operation} of a QP that is not disabled")
            if operation.left_cycle is None:
                self._leave_through(operation, cycle, f"DRAINED of {operation}")
        self._cover(run, cycle)

    def _nak(self, cycle, word):
        qp = field(word, 40, 32)
        syndrome = field(word, 7, 4)
        psn = field(word, 87, 64)
        if word != encode_descriptor(NAK, syndrome, 0, qp, psn):
            raise Mismatch(f"NAK {word:032x} has a reserved field set")
        pair = self.qps[qp]
        head = pair.uncovered[0] if pair.uncovered else None

        if syndrome == NAK_SEQUENCE:
            if head is None or head.psn != psn:
                raise Mismatch(f"NAK of QP {qp} PSN {psn:#08x}, oldest in flight is {head}")
            if head.context.draining:
                raise Mismatch(f"NAK of QP {qp} PSN {psn:#08x} while it drains")
            if head.left_cycle is None:
                self._leave_through(head, cycle, f"NAK of {head}")
            self._sequence(head)
            if head.in_sequence or head.sequence_nak:
                raise Mismatch(f"NAK of QP {qp} PSN {psn:#08x}, which is in sequence")
            head.sequence_nak = True
            return

        if syndrome not in (NAK_CONTEXT, NAK_BUFFER):
            raise Mismatch(f"NAK of QP {qp} with syndrome {syndrome}")
        if head is not None and head.psn != psn:
            raise Mismatch(f"NAK of QP {qp} PSN {psn:#08x}, oldest in flight is {head}")
        if pair.context.draining:
            raise Mismatch(f"second NAK of QP {qp}")
        if pair.expected_nak is not None:
            if pair.expected_nak != syndrome:
                raise Mismatch(f"NAK of QP {qp} with syndrome {syndrome}")
        else:
            self._explain_nak(qp, syndrome, head, cycle)
        for injection in self.injections:
            if self._injection_matches(injection, qp, syndrome, head):
                injection.resolved = True
                break
        pair.enabled = False
        pair.expected_nak = None
        pair.context.draining = True
        self.uncorrectable += 1

    def _injection_matches(self, injection, qp, syndrome, head):
        if injection.resolved or injection.mode != 2:
            return False
        if syndrome == NAK_CONTEXT:
            return injection.memory in CONTEXT_MEMORIES and context_macro(qp) == injection.memory - 8
        return (injection.memory in BUFFER_MEMORIES and head is not None
                and injection.operation == head.serial)

    def _explain_nak(self, qp, syndrome, head, cycle):
        if not any(self._injection_matches(x, qp, syndrome, head) for x in self.injections):
            raise Mismatch(f"NAK of QP {qp} with syndrome {syndrome} and no matching error injected")
        if head is not None and head.left_cycle is None:
            for earlier in self._required(head)[:-1]:
                problem = self._leave_problem(earlier, cycle)
                if problem:
                    raise Mismatch(f"NAK of QP {qp} before {earlier} could retire: {problem}")
                self._leave(earlier, cycle)
        if syndrome == NAK_BUFFER and head.command_cycle is not None:
            raise Mismatch(f"NAK of QP {qp} for {head}, whose DMA command was issued")

    def _fatal(self, cycle, word):
        tag = field(word, 19, 8)
        if word != encode_descriptor(FATAL, 0, tag):
            raise Mismatch(f"FATAL {word:032x} has a reserved field set")
        if self.expected_fatal is not None:
            if tag != self.expected_fatal:
                raise Mismatch(f"FATAL with tag {tag}, expected tag {self.expected_fatal}")
            self.expected_fatal = None
            self.uncorrectable += 1
            return
        if self.fatal:
            raise Mismatch("second FATAL")
        operation = self.tag_owner.get(tag)
        for injection in self.injections:
            if (not injection.resolved and injection.mode == 2 and injection.memory < ROB_MEMORIES
                    and operation is not None and operation.serial in injection.candidates
                    and operation.left_cycle is None):
                if not self._at_retire_point(operation, cycle):
                    raise Mismatch(f"FATAL for {operation} before it could reach retirement")
                self._enter_fatal(operation, cycle)
                injection.resolved = True
                self.uncorrectable += 1
                return
        raise Mismatch(f"FATAL with tag {tag}, not an entry that an injected error can reach")

    # -----------------------------------------------------------------------
    # Configuration responses
    # -----------------------------------------------------------------------

    def _response(self, cycle, word):
        if not self.expected_config:
            raise Mismatch(f"configuration response {word:032x} without a packet")
        access = self.expected_config.popleft()
        kind = CFG_READ_RSP if access.opcode == CFG_READ else CFG_WRITE_RSP
        status = field(word, 49, 48)
        data = field(word, 127, 64)
        if word != encode_response(field(word, 3, 0), field(word, 47, 32), status, data):
            raise Mismatch(f"configuration response {word:032x} has a reserved field set")
        if field(word, 3, 0) != kind or field(word, 47, 32) != access.register:
            raise Mismatch(f"configuration response {word:032x} for the packet of cycle"
                           f" {access.cycle} ({TYPE_NAMES[kind]}, register {access.register:#06x})")

        if access.opcode == CFG_WRITE:
            if status != access.status or data:
                raise Mismatch(f"CFG_WRITE_RSP for register {access.register:#06x} has status"
                               f" {status} data {data:#x}, expected status {access.status}")
            if access.register == CONTROL:
                number = access.snapshot["number"]
                while self.pending_control and self.pending_control[0][0] <= number:
                    self._apply_control(1)
            if access.register == QP_SETUP and access.status == STATUS_DONE:
                for operation in access.setup:
                    if operation.left_cycle is None:
                        self._leave_through(operation, cycle, "QP set-up")
                    if operation.cover_cycle is None:
                        self.cover_deadlines.append((cycle + OUTPUT_SLACK, operation))
            return

        status_expected, check = self._read_values(access, cycle)
        if status != status_expected:
            raise Mismatch(f"CFG_READ_RSP for register {access.register:#06x}"
                           f" has status {status}, expected {status_expected}")
        problem = check(data)
        if problem:
            raise Mismatch(f"CFG_READ_RSP for register {access.register:#06x}"
                           f" reads {data:#x}: {problem}")

    def _read_values(self, access, now):
        register = access.register
        snapshot = access.snapshot

        def exact(value):
            return lambda data: None if data == value else f"expected {value:#x}"

        def within(low, high):
            return lambda data: None if low <= data <= high else f"expected {low} to {high}"

        if register == CONTROL:
            return (STATUS_DONE, exact(snapshot["control"]))
        if register == COALESCE:
            return (STATUS_DONE, exact(snapshot["coalesce"]))
        if register == QP_SETUP:
            return (STATUS_DONE, exact(0))
        if register == INJECT:
            armed = snapshot["inject"]
            return (STATUS_DONE, lambda data: None if data in (armed, armed & ~(3 << 4))
                    else f"expected {armed:#x} or its mode cleared")
        if register == STATUS:
            return (STATUS_DONE, lambda data: self._status_problem(access, data, now))
        if register == RETIRED:
            low = sum(1 for c in self.cover_cycles if c < access.cycle)
            high = self.left + len(self._possible_leavers(now))
            return (STATUS_DONE, within(low, high))
        if register == REJECTED:
            return (STATUS_DONE, exact(snapshot["rejected"]))
        if register == CPL_ERRORS:
            return (STATUS_DONE, within(snapshot["cpl_errors"], len(self.cpl_errors)))
        if register == CPL_DISCARDED:
            return (STATUS_DONE, within(snapshot["cpl_discarded"], len(self.cpl_discarded)))
        if register in (ECC_CORRECTED, ECC_UNCORRECTABLE, ECC_LOST):
            return (STATUS_DONE, within(*self._ecc_range(access, register)))
        index = self._record_index(register)
        if index is not None:
            return (STATUS_DONE, self._record_problem)
        if self._record_index(register - 1) is not None:
            return (STATUS_DONE, lambda data: None if data >> 32 == 0
                    else "bits 63:32 are not 0")
        return (STATUS_NO_REGISTER, exact(0))

    def _status_problem(self, access, data, now):
        if data >> 7:
            return "reserved bits set"
        if not data & 1:
            return "init_done is 0"
        fatal = bool(data >> 1 & 1)
        if fatal not in (access.snapshot["fatal"], self.fatal):
            return f"fatal is {int(fatal)}"
        fences = field(data, 6, 4)
        outstanding = [x for x in access.snapshot["fences"]
                       if x.cover_cycle is None or x.cover_cycle >= access.cycle]
        possible = self._possible_leavers(now)
        low = sum(1 for x in outstanding if x.left_cycle is None and x.serial not in possible)
        if not low <= fences <= len(outstanding):
            return f"{fences} fences outstanding, expected {low} to {len(outstanding)}"
        return None

    def _ecc_range(self, access, register):
        injected = self.injections[:access.snapshot["injections"]]
        single = sum(1 for x in injected if x.mode == 1)
        double = sum(1 for x in injected if x.mode == 2)
        if register == ECC_CORRECTED:
            return 0, min(ECC_COUNTER_MAX, 2 * single)
        if register == ECC_UNCORRECTABLE:
            return min(ECC_COUNTER_MAX, access.snapshot["uncorrectable"]), min(ECC_COUNTER_MAX, 2 * double)
        return 0, max(0, 2 * (single + double) - ECC_RECORDS)

    def _record_problem(self, data):
        if data == 0:
            return None
        information = data & 0xFFFFFFFF
        address = data >> 32
        priority = field(information, 6, 4)
        memory = field(information, 31, 24)
        expected_code = {1: 0x20, 2: 0x21}.get(priority)
        fixed = (field(information, 0, 0), field(information, 3, 1), field(information, 8, 7),
                 field(information, 12, 9), field(information, 15, 13))
        if fixed != (1, 3, 0, 4, 2):
            return "v, eat, rif, ait or tst differ from 1, 3, 0, 4, 2"
        if expected_code is None or field(information, 23, 16) != expected_code:
            return "pri and ec disagree"
        if address >> 9 or (address >> 8 and memory not in CONTEXT_MEMORIES):
            return "address word holds more than a row"
        if not any(x.memory == memory and x.mode == priority
                   and (memory not in CONTEXT_MEMORIES or x.codeword == address >> 8)
                   for x in self.injections):
            return f"record of memory {memory}, priority {priority}, which had no such error injected"
        return None

    # -----------------------------------------------------------------------
    # Deadlines and end of run
    # -----------------------------------------------------------------------

    def _deadlines(self, cycle):
        for deadline, operation in self.cover_deadlines:
            if deadline < cycle and (operation.cover_cycle is None or operation.cover_cycle > deadline):
                raise Mismatch(f"QP set-up done while the ACK of {operation} was pending")
        self.cover_deadlines = [(d, x) for d, x in self.cover_deadlines
                                if d >= cycle and x.cover_cycle is None]

    def finish(self, cycle, open_end=False):
        if open_end:
            return
        self._deadlines(cycle + OUTPUT_SLACK + 1)
        for name, queue in (("REJECT", self.expected_rejects), ("CPL_ERROR", self.expected_errors)):
            if queue:
                origin, word = queue[0]
                raise Mismatch(f"missing {name} {word:032x} for the input of cycle {origin}")
        if self.expected_config:
            access = self.expected_config[0]
            raise Mismatch(f"missing response to the configuration packet of cycle {access.cycle}")
        if self.expected_fatal is not None:
            raise Mismatch(f"missing FATAL for tag {self.expected_fatal}")
        for qp, pair in enumerate(self.qps):
            if pair.expected_nak is not None:
                raise Mismatch(f"missing NAK of QP {qp}")
        if self.fatal:
            return
        for pair in self.qps:
            if pair.uncovered:
                raise Mismatch(f"{pair.uncovered[0]} was never acknowledged or drained")
        for injection in self.injections:
            if injection.resolved or injection.mode != 2:
                continue
            if injection.memory in BUFFER_MEMORIES and injection.operation is not None:
                raise Mismatch("uncorrectable atomic-buffer error injected without a NAK")
            if injection.memory < ROB_MEMORIES and injection.first_write is not None:
                raise Mismatch(f"uncorrectable error injected into ROB bank {injection.memory}"
                               " without a FATAL")
