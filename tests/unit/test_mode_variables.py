import os
import tkinter

import pytest

from delphinium_eco.session import mode_variables

NAME = "DELPHINIUM_TEST_PERIOD"
# what a later mode's SDC does when it reads a variable that it never set
LATER_SDC = "if {[info exists ::env(%s)] || [info exists ::%s]} {error \"sees $::env(%s)\"}" % (NAME, NAME, NAME)


@pytest.fixture
def tcl():
    # a real Tcl interpreter, so ::env is tied to the process environment as in openroad
    interpreter = tkinter.Tcl()
    os.environ.pop(NAME, None)
    yield interpreter.eval
    os.environ.pop(NAME, None)
    interpreter.eval("unset -nocomplain ::env(%s)" % NAME)


def test_a_mode_sees_its_own_variables(tcl):
    with mode_variables(tcl, {NAME: "670"}):
        assert tcl("set ::env(%s)" % NAME) == "670"
        assert tcl("set ::%s" % NAME) == "670"
        assert os.environ[NAME] == "670"


def test_a_later_mode_does_not_see_an_earlier_mode_variable(tcl):
    with mode_variables(tcl, {NAME: "670"}):
        pass
    with mode_variables(tcl, {}):
        tcl(LATER_SDC)
    assert NAME not in os.environ
    assert tcl("info exists ::env(%s)" % NAME) == "0"
    assert tcl("info exists ::%s" % NAME) == "0"


def test_a_value_from_the_shell_comes_back_after_the_mode(tcl):
    os.environ[NAME] = "1100"
    tcl("set ::%s shell" % NAME)
    with mode_variables(tcl, {NAME: "670"}):
        assert tcl("set ::env(%s)" % NAME) == "670"
    assert os.environ[NAME] == "1100"
    assert tcl("set ::env(%s)" % NAME) == "1100"
    assert tcl("set ::%s" % NAME) == "shell"


def test_an_sdc_error_still_puts_the_variables_back(tcl):
    with pytest.raises(tkinter.TclError):
        with mode_variables(tcl, {NAME: "670"}):
            tcl("error {unknown pin}")
    assert NAME not in os.environ
    assert tcl("info exists ::env(%s)" % NAME) == "0"


def test_an_empty_value_is_set_and_not_read(tcl):
    with mode_variables(tcl, {NAME: ""}):
        assert tcl("info exists ::env(%s)" % NAME) == "1"
        assert tcl("set ::%s" % NAME) == ""
