import math
import random

from .rgd_model import ROUNDS, geometry

FULL_LOAD_DENSITY = 0.10


def error_rate(density):
    # an inner check shows an event when an odd number of its four data edges
    # flipped or of its two readings were wrong, which happens with probability
    # (1 - (1 - 2p)^6) / 2 for p = q. p = q = 0.0183 gives 10% there, and the
    # three-edge rows 0 and 2L-1 bring the whole grid to about 9.8%
    return (1 - (1 - 2 * density) ** (1 / 6)) / 2


def _sample(rng, count, probability):
    # geometric gaps between hits, so the cost follows the number of hits
    hits = []
    if probability <= 0:
        return hits
    scale = math.log(1 - probability)
    position = -1
    while True:
        position += 1 + int(math.log(1 - rng.random()) / scale)
        if position >= count:
            return hits
        hits.append(position)


class Patch:
    def __init__(self, cube_edge=8, seed=0, density=FULL_LOAD_DENSITY, p=None, q=None):
        self.geo = geometry(cube_edge)
        self.p = error_rate(density) if p is None else p
        self.q = error_rate(density) if q is None else q
        self.rng = random.Random(seed)
        self.error = 0

    def reset(self):
        self.error = 0

    def next_round(self):
        geo = self.geo
        for index in _sample(self.rng, len(geo.edge_bits), self.p):
            self.error ^= 1 << geo.edge_bits[index]
        syndrome = geo.boundary(self.error)
        for check in _sample(self.rng, geo.W * geo.H, self.q):
            syndrome ^= 1 << check
        return syndrome

    def window(self):
        return [self.next_round() for _ in range(ROUNDS)]
