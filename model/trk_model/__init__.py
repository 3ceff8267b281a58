"""Bit-exact reference model of the Wesel-TRK correlation tracker."""
