"""Self-checks of the P tags that the model gives for each descriptor."""

import random

from model import engine, schedule


def streamed_keys(seq_len, cu, doc_count, qblock_first, qblock_last):
    """Keys in stream order, with their query block, straight from the key-block order."""
    keys = []
    descending = False
    for qblock in range(qblock_first, qblock_last + 1):
        blocks = schedule.key_blocks(seq_len, cu, doc_count, qblock, descending)
        if blocks:
            descending = not descending
        for _, first_key, last_key in blocks:
            keys.extend((qblock, key) for key in range(first_key, last_key + 1))
    return keys


def tag_keys(tags):
    keys = []
    for qblock, key_start, key_count, _, _ in tags:
        keys.extend((qblock, key) for key in range(key_start, key_start + key_count))
    return keys


def flags_hold(tags):
    """Each query block's tags run from one marked first to one marked last."""
    for index, (qblock, _, _, first, last) in enumerate(tags):
        opens = index == 0 or tags[index - 1][0] != qblock
        closes = index == len(tags) - 1 or tags[index + 1][0] != qblock
        if first != opens or last != closes:
            return False
    return True


def test_one_document_of_144_tokens():
    # query block 16 streams key blocks 0 then 1, block 17 streams 1 then 0
    tags, descending = schedule.pair_tags(144, [0, 144], 1, 16, 17, False)
    assert tags == [
        (16, 0, 128, True, False),
        (16, 128, 8, False, True),
        (17, 128, 16, True, False),
        (17, 0, 128, False, True),
    ]
    assert descending is False
    assert sum(tag[2] for tag in tags) == 136 + 144


def test_trimmed_pairs_and_skipped_blocks():
    cu = [0, 5, 300, 350]
    tags, descending = schedule.pair_tags(350, cu, 3, 37, 44, False)
    assert tags[:4] == [
        (37, 5, 123, True, False),
        (37, 128, 128, False, False),
        (37, 256, 48, False, True),
        (38, 300, 12, True, True),
    ]

    # block 44 has no valid row and neither gets a tag nor turns the direction
    assert all(tag[0] != 44 for tag in tags)
    assert descending is True
    assert all(1 <= tag[2] <= schedule.KEYS_PER_BLOCK for tag in tags)


def test_tags_cover_every_beat():
    rng = random.Random(31)
    cu = [0, 3, 150, 150, 166]
    rows = [[0x38] * 64 for _ in range(166)]
    scales = [(127, 127)] * 166
    model = engine.Engine(166, 4, cu, rows, scales, rows, scales)
    first = rng.randint(0, 5)
    beats, _ = model.run_descriptor({"seq_len": 166, "doc_count": 4, "qblock_first": first,
                                     "qblock_last": 21, "load_table": 1})
    assert tag_keys(model.tags) == streamed_keys(166, cu, 4, first, 21)
    assert sum(tag[2] for tag in model.tags) == len(beats)
    assert flags_hold(model.tags)


def test_tags_follow_the_direction_across_descriptors():
    cu = [0, 400]
    rows = [[0x38] * 64 for _ in range(400)]
    scales = [(127, 127)] * 400
    model = engine.Engine(400, 1, cu, rows, scales, rows, scales)
    model.run_descriptor({"seq_len": 400, "doc_count": 1, "qblock_first": 17, "qblock_last": 17, "load_table": 1})
    model.run_descriptor({"seq_len": 400, "doc_count": 1, "qblock_first": 18, "qblock_last": 18, "load_table": 0})
    assert model.tags == [(18, 128, 24, True, False), (18, 0, 128, False, True)]


def test_checks_reject_a_wrong_tag():
    tags, _ = schedule.pair_tags(144, [0, 144], 1, 16, 17, False)
    expected = streamed_keys(144, [0, 144], 1, 16, 17)
    short = [tags[0], (16, 128, 7, False, True)] + tags[2:]
    unmarked = [tags[0], (16, 128, 8, False, False)] + tags[2:]
    assert tag_keys(short) != expected
    assert not flags_hold(unmarked)
