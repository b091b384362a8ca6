"""Reference model of the attention score engine.

The model works on raw bit patterns held in Python ints: FP32 words, BF16
halves, E4M3 codes and E8M0 scales. ``model.numerics`` has the bit-exact score
arithmetic of the specification (chunk and key scores, FP32 add and multiply,
exp2 bounds and the online-softmax ``step`` of one row), ``model.schedule`` the
document search, visibility and key-block order, and ``model.engine`` an
``Engine`` that runs a descriptor and returns its P beats (each with the allowed
BF16 range of P and rescale for every tile) and row statistics in port order.
A bench or case generator builds an ``Engine`` from the sequence, rows and keys
and calls ``run_descriptor``; to check a design's own P values it feeds them to
``step`` as ``p_sent`` and ``r_sent``, which raises ``BoundError`` on a value
outside the bounds and keeps the running sum from the values sent. The
self-checks run with ``python3 -m pytest model``.
"""

from . import engine, numerics, schedule

__all__ = ["engine", "numerics", "schedule"]
