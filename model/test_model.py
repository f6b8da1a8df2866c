#!/usr/bin/env python3
# Reference model hand-worked cases

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pbm_model as model  # noqa: E402

failures = 0


def check(name, got, expected):
    global failures
    passed = got == expected
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {name}" + ("" if passed else f": got {got!r}, expected {expected!r}"))


def run_block(feeds, **options):
    block = model.Block(**options)
    for port, bundles in feeds.items():
        for beats in bundles:
            block.feed(port, beats)
    done = block.run(200000)
    return block, done


# bank function
check("bank of index 0x005 burst 3", model.bank_of(model.burst_addr(0x005, 3)), 0)
check("bank of index 0x3FF burst 7", model.bank_of(model.burst_addr(0x3FF, 7)), 6)

# bundle parsing
parsed = model.parse_bundle(model.make_beats(0x01, 1, 100))
check("100 bytes: bursts, last bytes, good", (parsed.bursts, parsed.last_bytes, parsed.reason), (2, 36, "good"))
parsed = model.parse_bundle(model.make_beats(0x01, 1, 64))
check("64 bytes: one burst, bytes field 0", (parsed.bursts, parsed.last_bytes, parsed.drop), (1, 0, False))
parsed = model.parse_bundle(model.make_beats(0x01, 1, 100, tuser_beat=1))
check("tuser on a middle beat is bad", (parsed.bad, parsed.reason), (True, "tuser"))
parsed = model.parse_bundle(model.make_beats(0x01, 1, 100, length=101))
check("length field off by one is bad", (parsed.bad, parsed.reason), (True, "length"))
parsed = model.parse_bundle(model.make_beats(0x01, 1, 100, keep_fault=(3, 0b101)))
check("non-contiguous last tkeep is bad", "last_keep" in parsed.reason, True)
parsed = model.parse_bundle(model.make_beats(0x01, 1, 100, keep_fault=(1, 0xFFFF)))
check("partial tkeep on a middle beat is bad", "keep" in parsed.reason.split(","), True)
parsed = model.parse_bundle(model.make_beats(0x01, 1, 16384))
check("16384 bytes is good with 256 bursts", (parsed.bursts, parsed.bad), (256, False))
parsed = model.parse_bundle(model.make_beats(0x01, 1, 16385))
check("16385 bytes is cut at 256 bursts and bad", (parsed.bursts, parsed.reason), (256, "too_long"))
parsed = model.parse_bundle(model.make_beats(0x00, 1, 200))
check("zero mask is dropped but not bad", (parsed.drop, parsed.bad), (True, False))

# queue-entry credits
check("credits for mask 0x00000301", model.credits_needed(0x00000301), [1, 2, 0, 0])

# descriptor allocation rotates over the four SRAM banks
block = model.Block()
indices = [block.allocate(2, 0x01) for _ in range(3)]
check("first allocations of port 2", indices, [0x200, 0x201, 0x202])

# enqueue order across queues: A on queue 2, B and C on queue 0, all waiting
block = model.Block()
for seq, queue in ((1, 2), (2, 0), (3, 0)):
    bundle = model.Bundle(seq, 0, model.make_beats(1 << queue, seq, 64))
    bundle.index = seq
    block.queues[0].append(model.Entry(bundle, queue))
order = []
for _ in range(3):
    block.step_queue(0)
    order.append(block.outstanding[0][-1][0].bundle.parsed.seq)
    block.head_reg[0].clear()
check("enqueue order A, B, C", order, [1, 2, 3])

# matcher: two heads on one address in one cycle
matcher = model.Matcher(window_depth=2, ports=2)
matcher.cycle([0x100, 0x100], {})
joined, picked = matcher.cycle([None, 0x100], {})
check("same-cycle heads: one read, second joins next cycle",
      (matcher.reads_total, joined, matcher.count[0]), (1, [1], 2))

# matcher: join in the cycle of the last take keeps the slot
matcher = model.Matcher(window_depth=2, ports=2)
matcher.cycle([0x100, None], {})
matcher.lists[0].popleft()
matcher.cycle([None, 0x100], {0: [0]})
check("join in the cycle of the last take keeps slot 0",
      (matcher.count[0], matcher.freed, matcher.window.lookup(0x100)), (1, [], 0))

# matcher: last take without a join frees and clears the window
matcher = model.Matcher(window_depth=2, ports=2)
matcher.cycle([0x100, None], {})
matcher.lists[0].popleft()
matcher.cycle([None, None], {0: [0]})
joined, picked = matcher.cycle([None, 0x100], {})
check("freed slot leaves the window, late head reads again",
      (matcher.freed, picked is not None, matcher.reads_total), ([], True, 2))

# matcher: window of two entries overwrites the oldest
matcher = model.Matcher(window_depth=2, ports=2)
for addr in (0x100, 0x101, 0x102):
    matcher.cycle([addr, None], {})
joined, picked = matcher.cycle([None, 0x100], {})
check("window depth 2: third read evicts the first", (joined, picked[1], matcher.reads_total), ([], 0x100, 4))

# matcher: a port with 64 pending slots gets neither join nor pick
matcher = model.Matcher(window_depth=2, ports=2)
matcher.cycle([0x100, None], {})
matcher.lists[1].extend([500] * 64)
joined, picked = matcher.cycle([None, 0x100], {})
check("64-slot cap blocks the join", (joined, picked), ([], None))

# egress beats of a 40-byte bundle
block, done = run_block({1: [model.make_beats(0x01, 7, 40)]})
beats = block.tx_beats[0]
check("40-byte bundle leaves as 2 beats, last tkeep 0xFF",
      (len(beats), beats[-1][1], beats[-1][3], beats[0][3]), (2, 0xFF, True, False))

# bank rule counted over accepted commands stalls forever
feeds = {0: [model.make_beats(0x01, 1, 128), model.make_beats(0x01, 2, 128)]}
block, done = run_block(feeds, bank_rule="accepted")
check("rule over accepted commands: two 128-byte bundles deadlock", (done, block.deadlock), (False, True))
block, done = run_block(feeds, bank_rule="cycles")
check("rule over four cycles: the same bundles drain", (done, block.check(feeds)), (True, []))

# multicast on one flow: one read per burst
feeds = {0: [model.make_beats(0x0F0F0F0F, seq, 64 * (1 + seq % 4)) for seq in range(20)]}
block, done = run_block(feeds)
check("multicast to 16 queues: reads equal writes", (done, block.reads_accepted, block.writes_accepted), (True, 50, 50))
check("multicast to 16 queues: stream check", block.check(feeds), [])

# bad bundles leave nothing behind
feeds = {3: [model.make_beats(0x0F, 1, 47 * 32, tuser_beat=46), model.make_beats(0x00, 2, 300),
             model.make_beats(0x01, 3, 257 * 64), model.make_beats(0x02, 4, 100)]}
block, done = run_block(feeds)
check("bad, zero-mask and long bundles dropped",
      (done, block.drops, block.desc_used, len(block.delivered[0])), (True, 3, 0, 1))

print(f"{failures} failed" if failures else "all passed")
sys.exit(1 if failures else 0)
