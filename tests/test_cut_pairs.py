"""The pairing rule of scripts/cut_pairs.py on cuts placed by hand (database units of 1 nm)."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))

from cut_pairs import close_pairs  # noqa: E402

DBU = 1000
CUT = 190  # a Via1 cut, 0.19 um


def cut(x, y, net):
    return (x, y, x + CUT, y + CUT, net)


def test_two_nets_at_minimum_spacing_are_one_contact():
    # s12's partition: Via1 of net8094 and _01330_, 0.22 um apart in x, level in y
    pairs = close_pairs([cut(0, 0, "net8094"), cut(CUT + 220, 0, "_01330_")], 0.22, DBU)
    assert len(pairs) == 1
    assert pairs[0][0] == 0.22 and pairs[0][1] == 0.0


def test_a_wider_gap_is_apart():
    assert close_pairs([cut(0, 0, "a"), cut(CUT + 230, 0, "b")], 0.22, DBU) == []


def test_one_net_is_never_a_pair():
    assert close_pairs([cut(0, 0, "a"), cut(CUT + 220, 0, "a")], 0.22, DBU) == []


def test_diagonal_neighbours_within_reach_in_both_axes():
    pairs = close_pairs([cut(0, 0, "a"), cut(CUT + 200, CUT + 200, "b")], 0.22, DBU)
    assert len(pairs) == 1
    assert close_pairs([cut(0, 0, "a"), cut(CUT + 200, CUT + 230, "b")], 0.22, DBU) == []


def test_pairs_across_bucket_edges_are_found_once():
    # Cuts on both sides of the 2 um bucket line, many nets in a row at 0.22 um
    row = [cut(1500 + i * (CUT + 220), 1990, f"n{i}") for i in range(6)]
    assert len(close_pairs(row, 0.22, DBU)) == 5
