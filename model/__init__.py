# Combiner reference model package

from .arith import angle, derotate, pack, phase, sincos, unpack
from .combiner import Combiner, ModelError, decode_alloc, decode_egress
from .packets import (concat, pkt_alloc, pkt_clear, pkt_gains, pkt_release,
                      pkt_slotnum, pkt_state, slot_beats)
