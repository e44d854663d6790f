"""Reference model, channel generator and test vectors of Moorhen-DET."""

from .detector import (
    acs_step,
    acs_step_unbounded,
    branch_metrics,
    clip,
    clip_outputs,
    clip_window,
    decode_sector,
    llr_step,
    output_order,
    pack_word,
    residuals,
    trace_sector,
    unpack_word,
    window_levels,
)
