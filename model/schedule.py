"""Document search, visibility and key-block order of the scheduler."""

from bisect import bisect_right

ROWS_PER_BLOCK = 8
KEYS_PER_BLOCK = 128


def doc_start(cu, doc_count, q):
    """First token of the document that holds row q."""
    document = bisect_right(cu, q, 0, doc_count) - 1
    return cu[max(document, 0)]


def visible(cu, doc_count, seq_len, q, k, key_valid):
    if q >= seq_len or not key_valid:
        return False
    return doc_start(cu, doc_count, q) <= k <= q


def block_key_range(seq_len, cu, doc_count, qblock):
    """(first_key, last_key) streamed for a query block, or None when it is skipped."""
    first_row = ROWS_PER_BLOCK * qblock
    if first_row >= seq_len:
        return None
    last_row = min(first_row + ROWS_PER_BLOCK - 1, seq_len - 1)
    return doc_start(cu, doc_count, first_row), last_row


def key_blocks(seq_len, cu, doc_count, qblock, descending):
    """Key blocks of a query block in stream order, each as (kb, first_key, last_key)."""
    key_range = block_key_range(seq_len, cu, doc_count, qblock)
    if key_range is None:
        return []
    low, high = key_range

    blocks = []
    for kb in range(low // KEYS_PER_BLOCK, high // KEYS_PER_BLOCK + 1):
        first_key = max(low, KEYS_PER_BLOCK * kb)
        last_key = min(high, KEYS_PER_BLOCK * kb + KEYS_PER_BLOCK - 1)
        blocks.append((kb, first_key, last_key))
    if descending:
        blocks.reverse()
    return blocks


def pair_tags(seq_len, cu, doc_count, qblock_first, qblock_last, descending):
    """P tags of a descriptor in stream order, and the direction that follows it.

    A tag is (qblock, key_start, key_count, first, last) for each streamed pair, where
    first and last mark the query block's first and last pair.
    """
    tags = []
    for qblock in range(qblock_first, qblock_last + 1):
        blocks = key_blocks(seq_len, cu, doc_count, qblock, descending)
        if not blocks:
            continue
        descending = not descending
        for index, (_, first_key, last_key) in enumerate(blocks):
            tags.append((qblock, first_key, last_key - first_key + 1, index == 0, index == len(blocks) - 1))
    return tags, descending
