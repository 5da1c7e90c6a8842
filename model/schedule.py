# ---------------------------------------------------------------------------
# schedule.py : rough pool timing for credit order and run length
# ---------------------------------------------------------------------------

import heapq
from dataclasses import dataclass, field

import decoder

SUBDECODERS    = 4
BANKS          = 2
CHECK_CYCLES   = 8
HALF_OVERHEAD  = 2 * decoder.WINDOW + 16
DRAIN_WORD     = 64
RACE_MARGIN    = 2500


def half_cycles(size):
    return size + HALF_OVERHEAD


def load_cycles(size):
    return -(-(size + 4) // 3)


def natural_end(size, iteration):
    """Cycles from decode start to the end of the check after N_i."""
    return (2 * iteration - 1) * half_cycles(size) + iteration * CHECK_CYCLES


@dataclass(eq=False)
class BlockPlan:
    tb: int
    index: int
    size: int
    budget: int
    passes_at: int
    end_iteration: int = 0
    grants: int = 0
    start: int = 0
    done: int = 0
    subdecoder: int = -1
    credit_events: list = field(default_factory=list)


def simulate(blocks):
    """Event-driven estimate of one run.

    blocks is the dispatch order; passes_at is the first iteration whose
    check passes (MAX_ITER + 1 when none does). Blocks go to the
    sub-decoder with the fewest occupied banks, lowest index first, and
    load one LLR beat per cycle. Credits follow the pool rule at the
    estimated times. Returns (finish cycle, per-TB credit event lists)."""
    events = []
    sequence = 0

    def push(time, kind, block):
        nonlocal sequence
        heapq.heappush(events, (time, sequence, kind, block))
        sequence += 1

    banks = [[] for _ in range(SUBDECODERS)]
    engine_free = [0] * SUBDECODERS
    engine_busy = [False] * SUBDECODERS
    loaded = {}
    pools = {}
    credit_log = {}
    budgets = {}
    state = {"next": 0, "stream": 0}

    def dispatch(now):
        while state["next"] < len(blocks):
            choice = min(range(SUBDECODERS), key=lambda s: (len(banks[s]), s))
            if len(banks[choice]) >= BANKS:
                return
            plan = blocks[state["next"]]
            state["next"] += 1
            begin = max(now, state["stream"])
            state["stream"] = begin + load_cycles(plan.size)
            plan.subdecoder = choice
            banks[choice].append(plan)
            push(state["stream"], "loaded", plan)

    def start(subdecoder, now):
        if engine_busy[subdecoder]:
            return
        for plan in banks[subdecoder]:
            if plan in loaded and not plan.start:
                plan.start = max(now, engine_free[subdecoder], loaded[plan])
                engine_busy[subdecoder] = True
                budgets[id(plan)] = plan.budget
                if plan.passes_at <= plan.budget:
                    push(plan.start + natural_end(plan.size, plan.passes_at), "done", plan)
                else:
                    push(plan.start + natural_end(plan.size, plan.budget), "request", plan)
                return

    dispatch(0)
    finish = 0
    while events:
        now, _, kind, plan = heapq.heappop(events)
        pool = pools.setdefault(plan.tb, 0)
        log = credit_log.setdefault(plan.tb, [])

        if kind == "loaded":
            loaded[plan] = now
            start(plan.subdecoder, now)

        elif kind == "request":
            iteration = budgets[id(plan)]
            granted = pool > 0 and iteration + 1 <= decoder.MAX_ITER
            if iteration < decoder.MAX_ITER:
                log.append((now, "request", plan.index, granted))
            if granted:
                pools[plan.tb] = pool - 1
                plan.grants += 1
                budgets[id(plan)] = iteration + 1
                if plan.passes_at <= iteration + 1:
                    push(plan.start + natural_end(plan.size, plan.passes_at), "done", plan)
                else:
                    push(plan.start + natural_end(plan.size, iteration + 1), "request", plan)
            else:
                plan.end_iteration = iteration
                push(now, "done", plan)

        elif kind == "done":
            if not plan.end_iteration:
                plan.end_iteration = plan.passes_at
            donation = budgets[id(plan)] - plan.end_iteration
            if donation > 0:
                pools[plan.tb] = pool + donation
                log.append((now, "donate", plan.index, donation))
            plan.done = now
            subdecoder = plan.subdecoder
            banks[subdecoder].remove(plan)
            engine_busy[subdecoder] = False
            engine_free[subdecoder] = now + -(-plan.size // DRAIN_WORD)
            finish = max(finish, engine_free[subdecoder])
            start(subdecoder, now)
            dispatch(now)

    return finish, credit_log


def races(credit_log, margin=RACE_MARGIN):
    """Credit events of one transport block that lie too close to order.

    Any request within margin cycles of a donation or of another block's
    request in the same transport block is listed, since the hardware's own
    timing can then reverse the order the estimate assumed."""
    found = []
    for tb, log in credit_log.items():
        for first in range(len(log)):
            for second in range(first + 1, len(log)):
                a, b = log[first], log[second]
                if "request" not in (a[1], b[1]):
                    continue
                if a[1] == b[1] == "request" and a[2] == b[2]:
                    continue
                if abs(a[0] - b[0]) < margin:
                    found.append((tb, a, b))
    return found
