"""Athwart-BF reference model."""

from .arith import isqrt, pack_fields, round_half_up, saturate
from .compress import compress, correlate
from .config import Config
from .focus import (anchor_delays, anchor_positions, engine_delays, line_depths, path_length,
                    phase_indices, quantize_delay, sample_index, segment_coefficients)
from .frontend import front_end
from .image import (ONE, ROTATION_COS, ROTATION_SIN, channel_terms, coherence, combined_sums,
                    form_image, form_image_stages, magnitude, partition_sums, pixel_words, rotate)
