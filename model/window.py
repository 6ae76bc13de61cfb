import numpy as np

from model.timing import B, N

BUFFER = 4096
READ_DELAY = 3072


def window_start(t_s, L, tau_hat=None):
    return t_s + L - B + (tau_hat or 0)


def window(i, q, start, offset=0):
    # i, q start at the first sample after enable, local index n = index - offset
    index = start + offset + np.arange(N)
    if index[-1] >= len(i):
        raise ValueError("stream ends inside the window starting at %d" % start)
    inside = index >= 0
    wi = np.where(inside, np.asarray(i, dtype=np.int64)[np.maximum(index, 0)], 0)
    wq = np.where(inside, np.asarray(q, dtype=np.int64)[np.maximum(index, 0)], 0)
    return wi, wq


def read_complete(t_s, offset, n_samples):
    # the last window sample is read with input sample T_s + 3072 + N - 1
    return t_s + READ_DELAY + N - 1 + offset < n_samples
