# Reference model tests

import pytest

from decoders import (
    Bench, Deadlock, beats_by_set, check_content, check_hard_decisions, column_step,
    constant_values, data_set_values, row_step, unsaturated_result,
)
from sos_model import (
    ACCESS_WORDS, BANK, BANK_WORDS, BANKS, COLUMN, POSITIONS, READ_LATENCY, READOUT_CREDITS, ROW,
    SEGMENTS, ModelError, SosModel, pack_words, unpack_words, word_index,
)


class SkippedMerge(SosModel):
    """Writes the second write-back as it is, so the first side's change is lost."""

    def _write_word(self, memory, index, side, new, cycle):
        window = self.windows[BANK[index]]
        entry = window.get(index)
        if entry is not None and entry.first is not None:
            memory[index] = new
            del window[index]
            return 1
        return super()._write_word(memory, index, side, new, cycle)


class NoReservation(SosModel):
    """Lets the column count only its own entries."""

    def _read_ready(self, state, total, words, need, reserve, joint, depth):
        return super()._read_ready(state, total, words, need, None, joint, depth)


def start_set(model, values=None, iterations=1):
    """Fill a set and swap it in, so that the readys are 1 from the next cycle."""
    model.add_fill(model.cycle, values or constant_values(0), iterations)
    model.step()
    assert model.row.rq_ready and model.column.rq_ready


def same_words(value):
    return [[value] * 8 for _ in range(8)]


def run_bench(model, data_sets, **options):
    bench = Bench(model, data_sets=data_sets, **options)
    bench.run_sets()
    return bench


def check_run(model, bench):
    beats = beats_by_set(model, bench.hd_beats)
    checked = 0
    for data_set in model.data_sets:
        count, mismatches = check_content(data_set)
        checked += count
        assert not mismatches, f"{data_set.name}: {len(mismatches)} values differ, first {mismatches[0]}"
        errors = check_hard_decisions(data_set, beats[data_set.name])
        assert not errors, errors[0]
    return checked


def test_joint_reads_at_first_access():
    print("both sides read word (0, 0) in the first cycle of a set: one entry, same value, merged result")
    model = SosModel(win_depth=4)
    model.add_fill(1, constant_values(0), 1, name="joint")
    bench = Bench(model)
    bench.run_until(lambda: model.cycle == 2)
    assert model.row.rq_ready and model.column.rq_ready

    # Cycle 2 takes one entry for both reads of word (0, 0)
    bench.tick()
    assert model.taken_now == [1] + [0] * (BANKS - 1)
    assert list(model.windows[0]) == [word_index(0, 0)]
    print(f"  cycle 2: entries taken {model.taken_now}")

    # Both sides get the same value of word (0, 0)
    bench.run_until(lambda: model.cycle == 2 + READ_LATENCY)
    assert model.row.rd_valid and model.column.rd_valid
    assert unpack_words(ROW, model.row.rd_data)[0] == unpack_words(COLUMN, model.column.rd_data)[0]

    bench.run_sets()
    data_set = model.data_sets[0]
    merged = data_set.final[word_index(0, 0)]
    expected = [row_step(0, column) + column_step(0, column) for column in range(8)]
    assert merged == expected
    checked = check_run(model, bench)
    assert checked == 128 * 128
    print(f"  word (0, 0) ends as {merged}, the sum of both updates; {checked} values checked")


def test_read_forwarded_from_write_back_in_same_cycle():
    print("column reads word (0, 0) in the cycle in which the row issues its write-back: forwarded, no entry")
    model = SosModel(win_depth=4)
    start_set(model)
    written = same_words(3)

    # Row reads position 0 and writes it back when its data return
    model.step(row_rq_valid=1)
    while not model.row.rd_valid:
        model.step()
    model.step()
    assert model.row.wb_ready
    model.step(row_wb_valid=1, row_wb_data=pack_words(ROW, written))

    # Column read in the issue cycle
    read_cycle = model.cycle
    assert model.column.rq_ready
    model.step(col_rq_valid=1)
    assert model.issued_now == (True, False)
    assert model.taken_now == [0] * BANKS and model.occupancy == [0] * BANKS
    while model.cycle < read_cycle + READ_LATENCY:
        model.step()
    assert model.column.rd_valid and model.column.rd_idx == 0
    words = unpack_words(COLUMN, model.column.rd_data)
    assert words[0] == written[0]
    assert words[1:] == same_words(0)[1:]
    print(f"  cycle {read_cycle}: row issued, column read word (0, 0) = {words[0]} without an entry")


def test_both_write_backs_in_one_cycle():
    print("both sides issue the write-back of word (0, 0) in one cycle: row first, one merged word, entry freed")
    model = SosModel(win_depth=4)
    start_set(model)
    model.step(row_rq_valid=1, col_rq_valid=1)
    assert model.occupancy[0] == 1
    while not model.row.rd_valid:
        model.step()
    model.step()
    model.step(row_wb_valid=1, row_wb_data=pack_words(ROW, same_words(6)),
               col_wb_valid=1, col_wb_data=pack_words(COLUMN, same_words(5)))

    # Issue both in the next cycle
    model.step()
    assert model.issued_now == (True, True)
    assert model.freed_now == [1] + [0] * (BANKS - 1)
    assert model.occupancy == [0] * BANKS
    memory = model.memory[model.active]
    assert memory[word_index(0, 0)] == [7] * 8
    assert memory[word_index(0, 1)] == [6] * 8
    assert memory[word_index(1, 0)] == [5] * 8
    print("  word (0, 0) = sat(5 + (6 - 0)) = 7, row words 6, column words 5")


def test_row_reserves_first_in_one_bank():
    print("row and column need entries in one bank: counted together, the row reserves and the column waits")
    model = SosModel(win_depth=2)
    data_sets = [(data_set_values(0), 4, 0, "set 0")]
    bench = Bench(model, data_sets=data_sets)
    found = 0
    row_took = False
    while found < 2 or not row_took:
        stalls = model.column.reserve_stalls
        bench.tick()
        if model.column.reserve_stalls == stalls:
            continue

        # State after this cycle: each read fits alone, both together do not
        row_words = BANK_WORDS[ROW][model.row.reads % POSITIONS]
        column_words = BANK_WORDS[COLUMN][model.column.reads % POSITIONS]
        need_row = [int(model.column.outstanding(index, COLUMN)) for index in row_words]
        need_column = [int(model.row.outstanding(index, ROW)) for index in column_words]
        contested = [bank for bank in range(BANKS)
                  if model.occupancy[bank] + need_column[bank] <= 2
                  and model.occupancy[bank] + need_row[bank] + need_column[bank]
                  + (row_words[bank] == column_words[bank]) > 2]
        assert model.row.rq_ready and not model.column.rq_ready and contested
        occupancy = list(model.occupancy)

        # The row read takes its entries unless the column writes the word back now, the column waits
        cycle = model.cycle
        column_issue = ACCESS_WORDS[COLUMN][model.column.issued % POSITIONS]
        bench.tick()
        forwarded = column_issue if model.issued_now[COLUMN] else ()
        for bank in contested:
            assert model.taken_now[bank] == int(need_row[bank] and row_words[bank] not in forwarded)
        assert max(model.occupancy) <= 2
        found += 1
        row_took = row_took or any(model.taken_now[bank] for bank in contested)
        print(f"  cycle {cycle}: banks {contested} at occupancy {[occupancy[bank] for bank in contested]}, "
              f"row took {[model.taken_now[bank] for bank in contested]}, column waited")
    bench.run_sets()
    check_run(model, bench)


def test_read_and_write_back_accepted_in_one_cycle():
    print("a side accepts a read and a write-back in one cycle: the read issues, the write-back waits")
    model = SosModel(win_depth=4)
    start_set(model)
    model.step(row_rq_valid=1)
    while not model.row.rd_valid:
        model.step()
    model.step()

    # Read and write-back in one cycle, then another read
    both_cycle = model.cycle
    assert model.row.rq_ready and model.row.wb_ready
    model.step(row_rq_valid=1, row_wb_valid=1, row_wb_data=pack_words(ROW, same_words(1)))
    assert model.issued_now == (False, False) and len(model.row.buffer) == 1
    assert model.row.rq_ready
    model.step(row_rq_valid=1)
    assert model.issued_now == (False, False)
    model.step()
    assert model.issued_now == (True, False)
    print(f"  read in cycle {both_cycle} and {both_cycle + 1}, write-back issued in {both_cycle + 2}")

    # Read data of both reads come six cycles after acceptance
    returned = {}
    while model.cycle <= both_cycle + 1 + READ_LATENCY:
        if model.row.rd_valid:
            returned[model.row.rd_idx] = model.cycle
        model.step()
    assert returned == {1: both_cycle + READ_LATENCY, 2: both_cycle + 1 + READ_LATENCY}


@pytest.mark.parametrize("paused, pause", [(ROW, (81, 600)), (COLUMN, (241, 600))])
def test_blocked_read_while_other_side_pauses(paused, pause):
    side = "row" if paused == ROW else "column"
    other = 1 - paused
    print(f"{side} decoder pauses {pause[1]} cycles after read {pause[0]}: "
          "the other side blocks on words with an entry, no update is lost")
    model = SosModel(win_depth=4)
    options = {"row_pauses": [pause]} if paused == ROW else {"column_pauses": [pause]}
    data_sets = [(constant_values(0), 3, 0, "paused")]
    bench = run_bench(model, data_sets, **options)
    data_set = model.data_sets[0]
    blocked = data_set.blocked_cycles[other]
    assert blocked > 0
    assert data_set.blocked_cycles[paused] == 0
    checked = check_run(model, bench)

    # The words of the open codeword are among the values checked exactly
    held = ACCESS_WORDS[paused][(pause[0] - 1) % POSITIONS]
    held_checked = sum(
        unsaturated_result(0, index // SEGMENTS, 8 * (index % SEGMENTS) + column, 3) is not None
        for index in held for column in range(8))
    assert held_checked > 0
    print(f"  other side blocked {blocked} cycles, set_cycles {data_set.set_cycles}, "
          f"{checked} values checked exactly, {held_checked} of them in the held words")


@pytest.mark.parametrize("revision, column_latency", [("A", 8), ("B", 24)])
def test_depth_two_progress(revision, column_latency):
    print(f"WIN_DEPTH 2, rev {revision}: every set completes and the occupancy stays within the depth")
    model = SosModel(win_depth=2, revision=revision)
    early_stall = int(revision == "B")
    data_sets = [(data_set_values(number), 4, early_stall, f"set {number}") for number in range(2)]
    bench = run_bench(model, data_sets, column_latency=column_latency)
    assert model.max_occupancy <= 2 - early_stall
    checked = check_run(model, bench)
    cycles = [data_set.set_cycles for data_set in model.data_sets]
    print(f"  set_cycles {cycles}, largest occupancy {model.max_occupancy}, {checked} values checked exactly")


def test_readout_timing_with_back_pressure():
    print("hd_ready back-pressure: read and beat timing, hard decisions, fill held behind the readout")
    model = SosModel(win_depth=4)
    data_sets = [(data_set_values(number), 4, 0, f"set {number}") for number in range(3)]

    # Hold hd_ready low through the fill of set 2, then take two beats of three
    def hd_ready(cycle):
        return int(not 4300 <= cycle < 7000 and cycle % 3 != 0)

    bench = run_bench(model, data_sets, hd_ready=hd_ready, trace=True)
    check_run(model, bench)

    # Read k: at the readout start, or after read k - 1 and after the beat eight before it (of any set) is taken
    order = sorted(model.data_sets, key=lambda data_set: data_set.readout_start)
    all_taken = [cycle for data_set in order for cycle in data_set.taken_cycles]
    previous_last_read = -1
    beat = 0
    for data_set in order:
        assert data_set.readout_start == max(data_set.decode_end + 1, previous_last_read + 1)
        reads = data_set.read_cycles
        for position in range(POSITIONS):
            expected = data_set.readout_start if position == 0 else reads[position - 1] + 1
            if beat >= READOUT_CREDITS:
                expected = max(expected, all_taken[beat - READOUT_CREDITS] + 1)
            assert reads[position] == expected, f"{data_set.name} read {position}"
            beat += 1
        previous_last_read = reads[-1]

    # Beat k: presented from max(i(k) + 6, a(k - 1) + 1) until taken
    expected_valid = {}
    last_taken = -1
    for data_set in order:
        for issue, taken in zip(data_set.read_cycles, data_set.taken_cycles):
            for cycle in range(max(issue + READ_LATENCY, last_taken + 1), taken + 1):
                expected_valid[cycle] = 1
            last_taken = taken
    for ports in bench.trace:
        assert ports["hd_valid"] == expected_valid.get(ports["cycle"], 0), f"hd_valid in cycle {ports['cycle']}"

    # Fill held until two cycles after the last read of the set it replaces
    assert [name for name, *_ in model.fill_holds] == ["set 2"]
    name, requested, complete, reason = model.fill_holds[0]
    assert complete == model.data_sets[0].readout_end + 2
    print(f"  {len(bench.hd_beats)} beats checked; fill of {name} held from {requested} to {complete} ({reason})")


def test_early_stall_from_the_next_cycle():
    print("rev B: the early-stall bit set mid-set limits new entries to WIN_DEPTH - 1 from the next cycle")
    for revision, limit in (("B", 3), ("A", 4)):
        model = SosModel(win_depth=4, revision=revision)
        data_sets = [(data_set_values(0), 4, 0, "set 0")]
        bench = Bench(model, column_latency=24, data_sets=data_sets)
        bench.run_until(lambda: model.cycle == 3000)
        assert model.depth == 4
        model.set_early_stall(3000, 1)
        bench.tick()
        assert model.depth == limit
        while model.data_sets[0].decode_end is None:
            bench.tick()
            for bank in range(BANKS):
                if model.taken_now[bank]:
                    assert model.occupancy[bank] <= limit
        print(f"  rev {revision}: depth {model.depth} from cycle 3001, set_cycles {model.data_sets[0].set_cycles}")


def test_broken_merge_is_caught():
    print("a model that skips the merge fails the same data check that the correct model passes")
    for model_class, expect_failure in ((SosModel, False), (SkippedMerge, True)):
        model = model_class(win_depth=4)
        bench = run_bench(model, [(data_set_values(0), 4, 0, "set 0")])
        checked, mismatches = check_content(model.data_sets[0])
        assert bool(mismatches) == expect_failure
        print(f"  {model_class.__name__}: {len(mismatches)} of {checked} checked values differ")


def test_broken_reservation_is_caught():
    print("a model whose column ignores the row's reservation overflows a window at WIN_DEPTH 2")
    data_sets = [(data_set_values(0), 4, 0, "set 0")]
    run_bench(SosModel(win_depth=2), data_sets)
    with pytest.raises(ModelError, match="more than WIN_DEPTH"):
        run_bench(NoReservation(win_depth=2), data_sets)
    print("  the occupancy check stops the broken model")


def test_workload_has_no_deadlock_at_planned_depth():
    print("planned depth, rev A: three sets back to back at the top rate")
    model = SosModel(win_depth=4)
    data_sets = [(data_set_values(number), 4, 0, f"set {number}") for number in range(3)]
    try:
        bench = run_bench(model, data_sets)
    except Deadlock as error:
        pytest.fail(str(error))
    check_run(model, bench)
    print(f"  set_cycles {[data_set.set_cycles for data_set in model.data_sets]}")
