# Bad case of the flat IR check: an internal_power group left in the SRAM's
# Liberty copy, which would count the SRAM's energy on top of its 1.5 mW.
# Applied by sed to fakeregfile_64x64.lib of this folder.
/^            clock : true;/ a\
            internal_power () {\
                rise_power (scalar) { values ("1.345"); }\
            }
