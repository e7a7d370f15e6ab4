from .fp import f16_from_float, f32_from_float, f32_to_float, reciprocal
from .packets import (Configuration, Done, Feeder, LeafRequest, Ray, config_packet, leaf_decode,
                      ray_context, ray_packet, tmax_word)
from .scene import Box, Scene
from .tile import Context, Node, Result, node_test
from .traversal import Trace, Walker, traverse
