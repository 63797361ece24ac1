from .pps import MAX_SLICES, SLICE_CONTEXTS, Pps, caps
from .decoder import decode_picture, decode_bytes
from .encoder import Encoder, build_stream, line_bytes_needed, LayoutError
from .reformat import reformat_picture, output_words
