# SRAM view without rise energy
s/rise_power(scalar)/rise_energy(scalar)/
