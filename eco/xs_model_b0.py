import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import xs_model as xm  # noqa: E402

RESERVE = 16
BUDGET_FLOOR = xm.CREDIT_PER_RATE * xm.RATE_MIN - RESERVE
CONTROL_NO_FIT = 1 << 10
NO_FIT_SETTLE_PCLK = 4

# state of the last no-fit event on its way to the register file
SETTLED = "settled"
SEARCHING = "searching"
CROSSING = "crossing"


def credit_of(config):
    return xm.CREDIT_PER_RATE * config.rate - RESERVE


def code_precinct(precinct, config, previous, level):
    return xm.code_precinct(precinct, config, previous, level, RESERVE)


class XsModelB0(xm.XsModel):
    reserve = RESERVE

    def __init__(self):
        self.no_fit = False
        self.no_fit_event = SETTLED
        super().__init__()

    # a search ends a few hundred cycles after its last transfer, so its event is known to the clk side only
    # after the output has drained, or when the caller has waited longer than the search
    def search_ended(self):
        if self.no_fit_event == SEARCHING:
            self.no_fit_event = CROSSING

    def _settle_no_fit(self):
        if self.no_fit_event == CROSSING:
            self.no_fit = True
            self.no_fit_event = SETTLED

    def core_reset(self):
        # the level rises at the reset and only its fall counts, so a search that had ended still sets the bit
        if self.no_fit_event == SEARCHING:
            self.no_fit = xm.UNCERTAIN
            self.no_fit_event = SETTLED
        super().core_reset()

    def apb_reset(self):
        # a level that fell before presetn is taken as the reference when it ends, so its event is dropped
        if self.no_fit_event == SEARCHING:
            self.no_fit = xm.UNCERTAIN
        else:
            self.no_fit = False
        self.no_fit_event = SETTLED
        super().apb_reset()

    def drain(self):
        super().drain()
        self.search_ended()

    def pclk_wait(self, cycles):
        super().pclk_wait(cycles)
        if cycles >= NO_FIT_SETTLE_PCLK:
            self._settle_no_fit()

    def apb_write(self, address, data, strobes=0xF):
        if address == xm.ADDRESS_CONTROL and strobes & 2 and data & CONTROL_NO_FIT:
            # a set in the cycle of the clear wins, but the model cannot tell the order of nearby ones
            if self.no_fit_event != SETTLED:
                self.no_fit = xm.UNCERTAIN
                self.no_fit_event = SETTLED
            elif self.no_fit is not xm.UNCERTAIN:
                self.no_fit = False
        return super().apb_write(address, data, strobes)

    def apb_read(self, address, masked=False):
        data, error = super().apb_read(address)
        if address == xm.ADDRESS_CONTROL and not masked:
            if self.no_fit_event != SETTLED or self.no_fit is xm.UNCERTAIN:
                raise xm.ModelError("the no-fit bit depends on timing here")
            if self.no_fit:
                data |= CONTROL_NO_FIT
        return data, error

    def poll(self, address, mask, value):
        if address != xm.ADDRESS_CONTROL:
            return super().poll(address, mask, value)
        self._settle_transfers()
        if mask & CONTROL_NO_FIT:
            self._settle_no_fit()
        data, _ = self.apb_read(address, masked=not mask & CONTROL_NO_FIT)
        if data & mask != value:
            raise xm.ModelError(f"poll of {address:#x} never ends: {data:#x} masked {mask:#x} is not {value:#x}")
        return data

    def _complete(self):
        coded = super()._complete()
        if not coded.fit:
            self.no_fit_event = SEARCHING
        return coded
