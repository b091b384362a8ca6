"""Port-level model of the engine: P beats and row statistics of a descriptor."""

from . import numerics
from . import schedule

DESCRIPTOR_FIELDS = (
    ("seq_len", 0, 17),
    ("doc_count", 17, 8),
    ("qblock_first", 25, 13),
    ("qblock_last", 38, 13),
    ("load_table", 51, 1),
)


def decode_descriptor(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in DESCRIPTOR_FIELDS}


def encode_descriptor(seq_len, doc_count, qblock_first, qblock_last, load_table):
    values = {
        "seq_len": seq_len,
        "doc_count": doc_count,
        "qblock_first": qblock_first,
        "qblock_last": qblock_last,
        "load_table": int(bool(load_table)),
    }
    word = 0
    for name, low, width in DESCRIPTOR_FIELDS:
        value = values[name]
        if value >> width:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


class Engine:
    """One packed sequence, its query rows and keys, and the scheduler's direction.

    row_codes[q] and key_codes[k] hold 64 E4M3 codes, row_scales[q] and
    key_scales[k] the two E8M0 scales. key_pos and key_valid default to the
    key's own index and to valid. Rows at or past seq_len need no data.
    """

    def __init__(self, seq_len, doc_count, cu, row_codes, row_scales, key_codes, key_scales,
                 key_pos=None, key_valid=None, score_scale=numerics.DEFAULT_SCORE_SCALE):
        self.seq_len = seq_len
        self.doc_count = doc_count
        self.cu = list(cu)
        self.row_codes = row_codes
        self.row_scales = row_scales
        self.key_codes = key_codes
        self.key_scales = key_scales
        self.key_pos = key_pos if key_pos is not None else list(range(len(key_codes)))
        self.key_valid = key_valid if key_valid is not None else [True] * len(key_codes)
        self.score_scale = score_scale
        self.descending = False
        self.tags = []

    def run_descriptor(self, desc_fields):
        """Return (beats, stats) of one descriptor, given as a dict of fields or a 64-bit word.

        beats holds one list of eight (p_lo, p_hi, r_lo, r_hi) a streamed key,
        stats one (m, l) a row in port order, with l from the nearest exp2 values.
        The descriptor's P tags are left in self.tags (schedule.pair_tags).
        """
        if isinstance(desc_fields, int):
            desc_fields = decode_descriptor(desc_fields)
        seq_len = desc_fields.get("seq_len", self.seq_len)
        self.seq_len = seq_len
        self.doc_count = desc_fields.get("doc_count", self.doc_count)
        if desc_fields.get("load_table"):
            self.descending = False
        self.tags, _ = schedule.pair_tags(seq_len, self.cu, self.doc_count, desc_fields["qblock_first"],
                                          desc_fields["qblock_last"], self.descending)

        beats = []
        row_stats = []
        for qblock in range(desc_fields["qblock_first"], desc_fields["qblock_last"] + 1):
            blocks = schedule.key_blocks(seq_len, self.cu, self.doc_count, qblock, self.descending)
            if not blocks:
                continue
            self.descending = not self.descending
            rows = [schedule.ROWS_PER_BLOCK * qblock + tile for tile in range(schedule.ROWS_PER_BLOCK)]
            states = [numerics.RowState() for _ in rows]
            for _, first_key, last_key in blocks:
                for key in range(first_key, last_key + 1):
                    beats.append([self._step(state, row, key) for state, row in zip(states, rows)])
            row_stats.extend(numerics.stats(state) for state in states)
        return beats, row_stats

    def _step(self, state, row, key):
        shown = schedule.visible(self.cu, self.doc_count, self.seq_len, row,
                                 self.key_pos[key], self.key_valid[key])
        score = 0
        if shown:
            score = numerics.key_score(self.row_codes[row], self.row_scales[row],
                                       self.key_codes[key], self.key_scales[key], self.score_scale)
        return numerics.step(state, score, shown)
