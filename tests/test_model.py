import itertools
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_vectors  # noqa: E402
from tern_cfl_model import (  # noqa: E402
    ADDR_CONTROL, ADDR_CREDIT_ERRORS, ADDR_CREDIT_LIMIT, ADDR_INDEX_ERRORS, ADDR_REC_SENT,
    ADDR_STATUS, ADDR_UPD_ACCEPTED, ADDR_UPD_CONFLATED, COUNT_WORD, SLOTS, BankModel, TernCfl,
    estimate_backlog, expand_tag, merge, pack, unpack,
)


def enabled(limit=255):
    model = TernCfl()
    model.reg_write(ADDR_CONTROL, 3)
    model.reg_write(ADDR_CREDIT_LIMIT, limit)
    return model


def test_merge_replaces_masked_words_and_counts():
    old = list(range(100, 116))
    old[COUNT_WORD] = 0xABCD0005
    data = [0xF0000000 + w for w in range(16)]
    new = merge(old, 0b1000_0000_0000_0001, data)
    assert new[0] == data[0]
    assert new[15] == data[15]
    assert new[1:COUNT_WORD] == old[1:COUNT_WORD]
    assert new[COUNT_WORD] == 0xABCD0006


def test_mask_bit_3_replaces_flags_only():
    old = [0] * 16
    old[COUNT_WORD] = 0x1234_0007
    data = [0] * 16
    data[COUNT_WORD] = 0xBEEF_FFFF
    assert merge(old, 1 << COUNT_WORD, data)[COUNT_WORD] == 0xBEEF_0008
    assert merge(old, 0xFFFF ^ (1 << COUNT_WORD), data)[COUNT_WORD] == 0x1234_0008


def test_count_wraps_at_16_bits():
    old = [0] * 16
    old[COUNT_WORD] = 0x0001_FFFF
    assert merge(old, 0, [0] * 16)[COUNT_WORD] == 0x0001_0000


def test_pack_round_trip():
    words = expand_tag(0x1234_5678)
    assert unpack(pack(words)) == words
    assert len(set(words)) == 16


def test_first_dirtied_order_and_conflation():
    model = enabled()
    for index in (5, 700, 5, 300, 700, 5):
        model.update(index, 0xFFFF, expand_tag(index))
    assert model.counters["upd_conflated"] == 3
    records = [model.pop() for _ in range(3)]
    assert [index for index, _ in records] == [5, 700, 300]
    assert records[0][1][COUNT_WORD] & 0xFFFF == 3
    assert model.pop() is None
    assert model.reg_read(ADDR_STATUS) & 2


def test_update_after_pop_pushes_again():
    model = enabled()
    model.update(9, 1, expand_tag(1))
    assert model.pop()[0] == 9
    model.update(9, 1, expand_tag(2))
    index, image = model.pop()
    assert index == 9 and image[COUNT_WORD] & 0xFFFF == 2
    assert model.counters["upd_conflated"] == 0


def test_credit_limit_and_errors():
    model = enabled(limit=2)
    for index in range(5):
        model.update(index, 0, [0] * 16)
    assert model.pop() and model.pop()
    assert model.pop() is None
    model.reg_write(ADDR_CREDIT_LIMIT, 1)
    model.credit_return()
    assert model.pop() is None
    model.credit_return()
    assert model.pop()[0] == 2
    model.credit_return()
    model.credit_return()
    assert model.reg_read(ADDR_CREDIT_ERRORS) == 1
    assert (model.reg_read(ADDR_STATUS) >> 8) & 0xFF == 0


def test_emit_disabled_makes_no_pop():
    model = TernCfl()
    model.reg_write(ADDR_CREDIT_LIMIT, 8)
    model.update(1, 0, [0] * 16)
    assert model.pop() is None


def test_registers_reset_and_access():
    model = TernCfl()
    assert model.reg_read(ADDR_CONTROL) == 1
    assert model.reg_read(ADDR_CREDIT_LIMIT) == 0
    assert model.reg_read(ADDR_STATUS) == 0b111
    model.reg_write(ADDR_CREDIT_LIMIT, 0x1FF)
    assert model.reg_read(ADDR_CREDIT_LIMIT) == 0xFF
    model.reg_write(ADDR_STATUS, 0)
    assert model.reg_read(ADDR_STATUS) & 4
    model.reg_write(ADDR_STATUS, 4)
    assert not model.reg_read(ADDR_STATUS) & 4
    for addr in (ADDR_UPD_ACCEPTED, ADDR_UPD_CONFLATED, ADDR_REC_SENT, ADDR_CREDIT_ERRORS, ADDR_INDEX_ERRORS):
        model.reg_write(addr | 3, 0xDEADBEEF)
        assert model.reg_read(addr) == 0xDEADBEEF
    model.reg_write(0x0C, 5)
    assert model.reg_read(0x0C) == 0
    assert model.reg_read(0x1000) == 0


def test_index_error_is_counted_and_dropped():
    model = TernCfl(slots=768)
    assert model.update(800, 0xFFFF, [1] * 16) is None
    assert model.counters["index_errors"] == 1
    assert model.counters["upd_accepted"] == 1
    assert model.list_empty()


def test_clk_reset_disables_emit_and_clears():
    model = enabled()
    model.update(3, 0, [0] * 16)
    model.pop()
    model.reg_write(ADDR_STATUS, 4)
    model.reset_clk()
    assert model.reg_read(ADDR_CONTROL) == 1
    assert model.reg_read(ADDR_STATUS) == 0b111
    model.credit_return()
    assert model.counters["credit_errors"] == 1


def credit_err(model):
    return (model.reg_read(ADDR_STATUS) >> 3) & 1


def test_credit_err_set_by_a_return_with_nothing_outstanding():
    model = enabled(limit=2)
    model.update(4, 0, [0] * 16)
    model.pop()
    model.credit_return()
    assert credit_err(model) == 0
    model.credit_return()
    assert credit_err(model) == 1
    assert model.counters["credit_errors"] == 1
    assert model.reg_read(ADDR_STATUS) & 0xF0 == 0


def test_credit_err_sticky_through_traffic():
    rng = random.Random(9)
    model = enabled(limit=4)
    model.credit_return()
    for _ in range(2000):
        if rng.randrange(2):
            model.update(rng.randrange(SLOTS), rng.randrange(1 << 16), [0] * 16)
        elif model.pop():
            model.credit_return()
        assert credit_err(model) == 1


def test_credit_err_cleared_by_one_only():
    model = enabled()
    model.credit_return()
    model.reg_write(ADDR_STATUS, 0xFFFF_FFF7)
    assert credit_err(model) == 1
    assert not model.reg_read(ADDR_STATUS) & 4
    for addr in (ADDR_CONTROL, ADDR_CREDIT_LIMIT, ADDR_CREDIT_ERRORS, 0x0C):
        model.reg_write(addr, 0xFFFF_FFFF)
        assert credit_err(model) == 1
    model.reg_write(ADDR_CONTROL, 3)
    model.reg_write(ADDR_STATUS, 8)
    assert credit_err(model) == 0
    model.reg_write(ADDR_STATUS, 8)
    assert credit_err(model) == 0


def test_credit_err_set_wins_over_a_clear_on_one_edge():
    model = enabled()
    model.credit_return()
    model.edge(credit_return=True, write=(ADDR_STATUS, 8))
    assert credit_err(model) == 1
    model.edge(write=(ADDR_STATUS, 8))
    assert credit_err(model) == 0
    model.edge(credit_return=True, write=(ADDR_STATUS, 8))
    assert credit_err(model) == 1


def test_credit_err_and_counter_write_on_one_edge():
    model = enabled()
    model.edge(credit_return=True, write=(ADDR_CREDIT_ERRORS, 100))
    assert model.reg_read(ADDR_CREDIT_ERRORS) == 100
    assert credit_err(model) == 1


def test_credit_err_read_returns_the_value_before_its_edge():
    model = enabled()
    assert (model.edge(credit_return=True, read=ADDR_STATUS) >> 3) & 1 == 0
    assert (model.edge(read=ADDR_STATUS) >> 3) & 1 == 1
    model.reg_write(ADDR_STATUS, 8)
    assert (model.edge(read=ADDR_STATUS) >> 3) & 1 == 0


def test_credit_err_across_resets():
    model = enabled(limit=4)
    for index in range(6):
        model.update(index * 100, 0, [0] * 16)
    outstanding = [model.pop() for _ in range(4)]
    assert all(outstanding)
    model.credit_return()
    model.credit_return()
    assert credit_err(model) == 0
    model.edge(credit_return=True, write=(ADDR_STATUS, 8))
    model.edge(credit_return=True)
    model.credit_return()
    assert credit_err(model) == 1
    model.reset_reg()
    assert credit_err(model) == 1
    model.reset_clk()
    assert credit_err(model) == 0
    assert model.reg_read(ADDR_STATUS) == 0b111

    # old credits after a clk reset are errors, and software clears the bit as it enables the emit
    model.credit_return()
    assert credit_err(model) == 1
    assert model.counters["credit_errors"] == 1
    model.reg_write(ADDR_STATUS, 0xC)
    model.reg_write(ADDR_CONTROL, 3)
    assert model.reg_read(ADDR_STATUS) == 0b011


def depth(model):
    return (model.reg_read(ADDR_STATUS) >> 16) & 0x7FF


def test_list_depth_counts_records_owed():
    model = enabled(limit=1)
    for index in (5, 700, 5, 300):
        model.update(index, 0, [0] * 16)
    assert depth(model) == 3
    assert model.pop()[0] == 5
    assert depth(model) == 2
    assert model.reg_read(ADDR_STATUS) >> 27 == 0


def test_list_depth_kept_by_register_writes_and_register_reset():
    model = enabled(limit=0)
    for index in range(40):
        model.update(index * 25, 0, [0] * 16)
    for addr in (ADDR_CONTROL, ADDR_CREDIT_LIMIT, ADDR_STATUS, ADDR_UPD_ACCEPTED, ADDR_UPD_CONFLATED,
                 ADDR_REC_SENT, ADDR_CREDIT_ERRORS, ADDR_INDEX_ERRORS):
        model.reg_write(addr, 0)
        assert depth(model) == 40
    model.reset_reg()
    assert depth(model) == 40
    model.reset_clk()
    assert depth(model) == 0


def test_list_depth_follows_the_counters_until_one_is_written():
    rng = random.Random(7)
    model = enabled(limit=3)
    for _ in range(3000):
        if rng.randrange(3):
            model.update(rng.randrange(SLOTS) if rng.randrange(2) else rng.randrange(8), 0, [0] * 16)
        elif model.pop():
            model.credit_return()
        counters = model.counters
        assert depth(model) == (counters["upd_accepted"] - counters["upd_conflated"] - counters["index_errors"]
                                - counters["rec_sent"])
    while model.pop():
        model.credit_return()
    assert depth(model) == 0 and model.list_empty()


def test_list_depth_full_list():
    model = enabled(limit=0)
    for index in range(SLOTS):
        model.update(index, 0, [0] * 16)
    assert depth(model) == SLOTS


def test_bank_model_list_depth_counts_list_window_and_record():
    # every slot in the list or the window owes one record, and so does the
    # record on rec_valid until the edge that counts it down
    rng = random.Random(11)
    model = BankModel(limit=6, return_delay=3)
    for _ in range(20000):
        model.step(rng.randrange(64) if rng.randrange(5) else None)
        assert model.list_depth == len(model.order) + len(model.window) + int(model.rec_valid)
    for _ in range(200):
        model.step(None)
    assert model.list_depth == 0


def test_bank_model_without_emit_meets_stall_rate():
    # with no emit reads the rate solves r = 1 - r/4
    rng = random.Random(3)
    model = BankModel(limit=0)
    accepted = 0
    for _ in range(8000):
        accepted += model.step(rng.randrange(SLOTS))
    assert accepted / 8000 == pytest.approx(0.8, abs=0.015)


def test_bank_model_one_bank_halves_rate():
    model = BankModel(limit=0)
    accepted = sum(model.step(17) for _ in range(4000))
    assert accepted / 4000 == pytest.approx(0.5, abs=0.01)


def test_bank_model_backlog_rate_against_the_bound():
    # the bound of the backlog run must pass the window and fail the head alone
    window = [estimate_backlog(seed) for seed in range(1, 9)]
    head_only = [estimate_backlog(seed, read_ahead=False) for seed in range(1, 9)]
    assert min(records for _, records, _ in window) >= 0.70
    assert sum(records for _, records, _ in window) / 8 == pytest.approx(0.737, abs=0.005)
    assert max(records for _, records, _ in head_only) < 0.70
    assert sum(records for _, records, _ in head_only) / 8 == pytest.approx(0.567, abs=0.005)
    assert min(owed for _, _, owed in window + head_only) > 16


class WatchedBankModel(BankModel):
    """Bank model that notes, for each accepted update, whether the latency goal applies to it."""

    def __init__(self, **options):
        super().__init__(**options)
        self.in_scope = {}

    def step(self, offer):
        edge = self.edge
        ahead = len(self.skid) + int(self.stage_is is not None) + len(self.writes)
        idle = not self.order and not self.window
        credit = self.limit - self.outstanding > ahead
        accepted = super().step(offer)
        if accepted:
            self.in_scope[edge] = idle and credit
        return accepted


def run_updates(updates, limit=255, return_delay=8):
    """Feed (bank, gap) pairs, each to a slot of its bank not used before."""
    model = WatchedBankModel(limit=limit, return_delay=return_delay)
    used = [0] * 4
    for bank, gap in updates:
        for _ in range(gap):
            model.step(None)
        index = bank * 256 + used[bank] % 256
        used[bank] += 1
        while not model.step(index):
            pass
    for _ in range(2000):
        if model.records == len(updates):
            break
        model.step(None)
    assert model.records == len(updates)
    return model


def test_bank_model_idle_latency():
    model = run_updates([(2, 0)])
    assert [(latency, path) for _, latency, path in model.latencies] == [(6, "fast")]


def test_bank_model_one_bank_stream_latency():
    model = run_updates([(0, 0)] * 12)
    latencies = [latency for _, latency, _ in model.latencies]
    assert latencies[:4] == [6, 6, 6, 9]
    assert max(latencies) == 9
    assert all(path == "fast" for _, _, path in model.latencies)


def test_bank_model_fast_path_deferred_behind_an_emit_read():
    # two records hold both credits, so the third update is pushed and read
    # as credit returns, and the fourth is written while its data loads
    model = run_updates([(1, 0), (1, 0), (3, 1), (0, 1)], limit=2, return_delay=2)
    assert [(latency, path) for _, latency, path in model.latencies] == [
        (6, "fast"), (6, "fast"), (8, "list"), (7, "deferred")]


def test_bank_model_latency_bound_over_short_sequences():
    worst = 0
    for length in range(1, 7):
        for banks in itertools.product(range(3), repeat=length):
            for gaps in itertools.product((0, 1), repeat=min(length, 3)):
                updates = list(zip(banks, list(gaps) + [0] * (length - len(gaps))))
                model = run_updates(updates)
                for _, latency, path in model.latencies:
                    assert path == "fast"
                    worst = max(worst, latency)
    assert worst == 9


def test_bank_model_latency_bound_with_limited_credit():
    rng = random.Random(5)
    counted = 0
    paths = set()
    for _ in range(1500):
        updates = [(rng.choice((0, 0, 0, 1, 2, 3)), rng.choice((0, 0, 0, 1, 2, 5)))
                   for _ in range(rng.randrange(5, 40))]
        model = run_updates(updates, limit=rng.choice((1, 2, 3, 4, 8, 255)), return_delay=rng.randrange(1, 12))
        for accept, latency, path in model.latencies:
            paths.add(path)
            assert latency >= (7 if path == "deferred" else 6)
            if model.in_scope[accept]:
                counted += 1
                assert path == "fast"
                assert latency <= 9
    assert counted > 5000
    assert paths == {"fast", "deferred", "list"}


@pytest.mark.parametrize("name,seed,count,kind", make_vectors.STREAMS)
def test_committed_vectors_are_current(tmp_path, name, seed, count, kind):
    updates = make_vectors.make_stream(seed, count, kind)
    make_vectors.write_stream(tmp_path / "updates.hex", name, updates)
    make_vectors.write_images(tmp_path / "images.hex", name, make_vectors.final_images(updates))
    cases = ROOT / "tests" / "cases"
    assert (tmp_path / "updates.hex").read_text() == (cases / f"{name}_updates.hex").read_text()
    assert (tmp_path / "images.hex").read_text() == (cases / f"{name}_images.hex").read_text()
